# Job's first row register loaded with row 0, so a window low in the tile spans more than five rows
connect -port $driver$job_row_first D 3'b000
