.. ------------------------------------------------------------------
.. cts_route.rst
.. First clock trees and global routing of rlm
.. ------------------------------------------------------------------

===============================
Clock trees and routing, run 4
===============================

Run 4 took the placement of run 3 on through the clock trees and global routing
(stages cts and route_global of flow/flow.mk, eight threads) and started detailed
routing. It first had to change the grid. The first global route ended with 35,395
edges of overflow, almost all vertical on Metal2 and Metal4 in grid cells of
capacity zero spread over the whole die. The cause was the Metal1-to-Metal5
connection: with the Metal5 straps lying on rails of their own net, pdngen put via
stacks along the full core width, a wall on Metal2 to Metal4 that no vertical route
crosses. Deleting those vias from a copy brought the overflow to 2,951 after two
iterations. The grid now limits each connection to two rows and two columns of cuts
(``-max_rows 2 -max_columns 2``, flow/grid.tcl), and global routing converged with
no overflow. Placement is unchanged by the fix: the placed report of the CI run with
it gives the same figures as run 3.

The clock tree stage built 1,908 clock buffers and inserted 794 hold buffers; hold
repair took the failing endpoints from 440 (worst -1.844 ns) to none. After the tree,
with placement parasitics, every clock meets setup and hold: dsp_clk +0.110 ns setup
and +0.021 ns hold, rx_clk +4.509 and 0.000, apb_clk +5.819 and +0.002, scan_clk
+13.226 and +0.021.

The trees miss both clock limits. ``make clock-report`` on cts.odb gave, at the
slow corner::

    mode      domain  sinks  insertion  skew   verdict
    func      dsp     8126   3.217      1.395  FAIL
    func      rx      1430   3.437      1.330  FAIL
    func      apb      345   1.566      0.326  ok
    shift     all     9901   3.605      2.207  FAIL

The tree builder put the SRAM clock pins on a short tree of their own, about 1.4 ns
ahead of the flops, and its latency balancing inserted no delay (1,000 warnings
CTS-0179, no paths found). The rx tree spends 1.5 ns between the port and its root
mux, because the rx controller stands at the west edge of band A while the tree also
reaches the register file's rx agent in the north. The three trees were not balanced
to a common insertion delay (DR-11 open). The report's failure was seen on a bad
input: an insertion limit of 1 ns is refused (``make clock-report-bad``).

Global routing used Metal2 62.9 %, Metal3 53.2 %, Metal4 23.3 % and Metal5 13.8 %, with
5.69 m of wire; antenna repair added 214 diodes and 7 jumpers and left no violation,
and 128,026 filler cells (no decap) were placed. Setup at global route is dsp_clk
-0.784 ns (TNS -17.97 ns over 54 endpoints), the worst path being the CORDIC's
normalization noted in placement.rst, and hold -0.087 ns on 8 dsp_clk endpoints.
Detailed routing was started without repair at global route; its first passes gave
22,820, 6,628 and about 6,070 violations (mostly Metal2 spacing and shorts), and the
later passes brought them to one marker. The routed layout, the GDS and the first
whole sign-off run are recorded in signoff_run4.rst.
