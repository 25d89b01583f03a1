// One bank with its clock and reset as in srp, and the address generator's read enable register

module bank_unit (
  input  logic        clk_core,
  input  logic        clk_scan,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        issue,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic clk;
  logic rst_n;
  logic read_enable;

  srp_clock_mux u_clock_mux_core (
    .clk_functional(clk_core),
    .clk_test      (clk_scan),
    .select_test   (test_mode),
    .clk_out       (clk)
  );

  srp_reset_sync u_reset_sync_core (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(rst_n)
  );

  // read enable as the address generator registers it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
    end
  end

  srp_bank u_bank (
    .clk          (clk),
    .clk_macro    (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

endmodule
