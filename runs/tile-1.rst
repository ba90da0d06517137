tile-1: first placement of the tile
===================================

The first tile RTL that linted was synthesized (28,824 cells, 3,574.5 um2) and taken
through floorplan, power grid, scan swap, global and detailed placement at the slow
corner, with 5% derates and 30 ps of setup uncertainty. Clocks are ideal, so the hold
figure means little yet.

Setup missed by 25 ps after repair at detailed placement, and by 57 ps with parasitics
from a quick global route::

    u_vn_mul/high_product[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.09  967.19  -25.10 (VIOLATED)
    u_nd_mul/low_product[36]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  940.97  965.12  -24.14 (VIOLATED)
    u_xr_mul/high_product[34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.97  970.29  -23.32 (VIOLATED)
    worst slack max -57.47
    tns max -2206.17

Every failing endpoint is a half-product register in the first stage of a shared
multiplier (grk_tile_mul: u_vn_mul, u_nd_mul, u_xr_mul). The worst path starts at the
operand select register vn_select_sn, goes through the AO22 operand mux and a buffer to
the 24 x 12 partial-product array, and ends at high_product. The mux and its fanout
buffers take about 100 ps ahead of roughly 840 ps of multiplier, so the select and mux
belong a stage earlier, or the operands should arrive already selected.

The run also showed that the scan enable was left as one net of 2,378 loads::

    [WARNING GRT-0281] Net scan_en_buffered has a large fanout of 2378 terminals.

repair_design leaves nets that case analysis holds alone, and the functional SDC holds
scan_en at 0. The global placement stage now lifts that case analysis while
repair_design runs and sets it again afterwards. The same check found 123 new buffers
on the scan enable in the next run.

======================  =========  =========
Figure                  tile-1     tile-2
======================  =========  =========
synthesized cells       28,824     24,724
placed cells            32,957     24,571
WNS at placement (ps)   -25.1      +136.1
TNS at placement (ps)   -282.0     0.0
WNS at global route     -57.5      +111.4
utilization             66.3%      61.1%
======================  =========  =========

tile-2 ran on a later RTL, with the scan enable fix.
Not checked here: clock tree, routing, hold with a real tree, and the fast corner.
