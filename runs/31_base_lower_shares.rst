Base at commit 68fca0b, failed in global route
==============================================

Run 31 rebuilt the base from a fresh clone of commit 68fca0b, which set
global route's shares of Metal2 and Metal3 to 60% and 45% for the base at the
floorplan. Those shares reach placement as well, which came out different
from run 29's, and global route failed after its 30 extra iterations with
57 gcells of overflow, 15 tracks at worst::

   Metal3     425825   159929   37.56%   5 /  0 / 15
   Metal5     703135    70641   10.05%  10 /  0 / 18
   Total     1862305   435117   23.36%  15 /  6 / 57
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowed gcell lay at the bottom corners of banks 1 and 5 where they
face the spine, 23 in all, several of them inside bank 1's outline with no
capacity left. The nets there run from buffers in the channel between banks 0
and 1 to the crossbar's select logic, which the placer had put along the
spine's west edge from y = 900 to 1080 um, so they all turn north at the
macro's corner.

Commit 0fe75b3 keeps the old shares for placement and the clock tree, so
that the base is placed as in run 29, and gives the lower ones to global
route and the ECO alone (``flow/route_capacity.tcl``, set before global
route). Run 32 is that change.
