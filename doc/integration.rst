Erbachel-GRK integration notes
==============================

The block sits between the feed decoder on its west edge and the quoting engine
on its east edge, with APB from the chip's control bus on its south edge. The
chip carries four copies, one per group of underlyings. Each copy is a hardened
macro of 382.752 x 384.48 um (LEF of runs top-13 and top-20), with its origin at the
south-west corner. Coordinates below are in um from that corner.

Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the south edge.
The north edge has none. The spans below are those of run top-13.

=====  ================================================  =====================
Edge   Ports                                             Span (um)
=====  ================================================  =====================
west   tick_valid, tick_data                             y 220.9 to 232.2
east   greek0_valid, greek0_data                         y 40.0 to 89.3
east   greek1_valid, greek1_data                         y 96.1 to 175.3
east   greek2_valid, greek2_data                         y 216.1 to 265.0
east   greek3_valid, greek3_data                         y 306.9 to 349.7
south  apb_*, pclk, presetn                              x 0.8 to 50.7
south  clk_core, rst_core_n                              x 60.0 to 60.1
south  scan_en, test_mode, scan_in, scan_out             x 100.0 to 233.8
=====  ================================================  =====================

Every build places the pins again within the regions of flow/grk_top/pins.tcl
(ticks within 40 um of mid-height, each stream within 84 um above the bottom of
its row's prior SRAMs, APB below x = 60, clock and reset at x 60 to 100, scan
above x = 100). The exact positions must be taken from the LEF of the run that
is integrated.

Bits 61:43 and 31:24 of tick_data carry no field and are not read, and neither
are apb_paddr[1:0].

Clocks and resets
-----------------

`clk_core` runs at 1.0 GHz and `pclk` at 100 MHz, with no phase relation. Both
resets are active low and may be asserted asynchronously. Each must stay low for
at least 8 `pclk` cycles (80 `clk_core` cycles). Ticks sampled at the first 8
`clk_core` edges after `rst_core_n` rises are ignored, and ticks from the tenth
edge on are taken (the ninth may be either, by the synchroniser). In scan mode,
`test_mode` high makes both reset pins act directly, and `scan_en` shifts 17
chains at 100 MHz. A scan load leaves the banks' frame counters out of step with each
other, so both resets must be asserted after scan and before functional use.

Start-up
--------

The SRAMs come up with random contents, so software brings the table up in this
order:

1. Release both resets.
2. Issue a clear command (COMMAND = 3). It completes after 256 frames.
3. Load each option: write INDEX and RECORD0 to RECORD7, then COMMAND = 1.
   The host computes ln K, T, root expiry and 1/(2T) for each option.
4. Set CTRL bit 0 (walk enable).
5. Send a spot tick. The first walk starts when its spot terms are ready.

No walk runs before a spot tick has been taken since the last core reset, and
none while walk enable is clear.

Feed
----

The feed may send one tick per cycle. Vol and rate ticks must keep to the
contract in doc/interface.rst: for each bank of 256 options, at most
16 + floor(W / 4) in any window of W cycles. Within it no tick is dropped.
Spot ticks are unlimited and the latest one wins.

Outputs
-------

The four streams have no backpressure, so the quoting engine must take a word in
every cycle that its valid is high. Stream s carries options 512s to 512s + 511.
During a walk each stream is valid at most every other cycle. The first word of
a walk leaves at most 44 cycles after a spot tick that finds the block idle
(counted as in the Latency table of doc/spec.rst, and reached in the testbench's
workload run), and the option 256t + k leaves 4k + 2(t mod 2) cycles after the
first. Options 0 and
2,047 always produce a word, with the not-loaded flag set when they are not
loaded, so the first and last flags bound every walk.

Registers
---------

The APB register map, the command handshake and the outcome of colliding
requests are given in doc/interface.rst. Offsets are byte addresses on
apb_paddr.

Timing at the ports
-------------------

The budgets come from constraints/grk_top.sdc and the two mode files. In the
functional mode `clk_core` has a period of 1 ns and `pclk` of 10 ns, and in the
shift mode both run at 10 ns. Every minimum delay is 0. Delays count from the
clock's mean arrival at the block's own registers, not from the clock pin, and
the hand-off SDC names the register nearest that mean as its reference pin. In
run top-13 the mean arrival at the port registers was 637 ps for `clk_core` and
278 ps for `pclk` at SS, and in run top-20 708 ps and 270 ps.

=========================  ========  ======================  ================  ==========
Ports                      Clock     func                    shift             Drive/load
=========================  ========  ======================  ================  ==========
tick_*                     clk_core  400 ps in               400 ps in         BUFx4
greek*                     clk_core  550 ps out              550 ps out        10 fF
apb_* inputs               pclk      5 ns in                 5 ns in           BUFx4
apb_* outputs              pclk      5 ns out                5 ns out          4 fF
scan_in[15:0]              clk_core  100 ps in               400 ps in         BUFx4
scan_out[15:0]             clk_core  100 ps out              550 ps out        4 fF
scan_in[16]                pclk      100 ps in               400 ps in         BUFx4
scan_out[16]               pclk      100 ps out              550 ps out        4 fF
scan_en, test_mode         clk_core  held at 0               held at 1         BUFx4
rst_core_n                 clk_core  1 ns to synchroniser    200 ps in         BUFx4
presetn                    pclk      1 ns to synchroniser    200 ps in         BUFx4
clk_core, pclk             none      none                    none              BUFx4
=========================  ========  ======================  ================  ==========

The scan inputs and outputs carry test data only in the shift mode, where the
tester's budgets apply (400 ps in, 550 ps out). In the functional mode each scan
output shows the last register of its chain, which nothing samples, and scan_en
holds every scan multiplexer on its functional input, so both only have to settle
within the cycle, with 100 ps for the chip's test multiplexer. The driving cell is BUFx4_ASAP7_75t_L. In the functional mode each reset pin
must reach its synchroniser within 1 ns with the clock latency ignored, and it
has no hold check, because the synchroniser times the release. In the shift mode
the synchronisers are bypassed, and the tester must change both resets 200 ps after
the shift clocks' mean arrival (as input delay, both maximum and minimum). That
keeps the core reset's path into the pclk registers within the 1 ns bound between
the two clocks and meets the synchronisers' removal checks. Run top-13 was timed
with the 1 ns bound on the reset pins in both modes, and its shift-mode setup miss
of 258.9 ps on the path from the reset input to bank_rst_n was measured under that
bound. With the shift budgets above, flat timing of run top-13's netlists meets
setup in the shift mode (+24.6 ps at SS, on the core reset's path into the pclk
registers).

Supply
------

The block has one supply domain with the rails VDD and VSS, at 0.70 V nominal
(0.63 V at SS, 0.77 V at FF). Both are pins on the M9 straps, where the chip
joins them from above.

=====  ==========  =====  =======  =====  ========================  ========================
Layer  Direction   Width  Spacing  Pitch  VSS centres               VDD centres
=====  ==========  =====  =======  =====  ========================  ========================
M8     horizontal  1.6    0.4      25.0   y = 5.54 + 25k, k < 16    y = 7.54 + 25k, k < 16
M9     vertical    1.6    0.4      25.0   x = 5.0 + 25k, k < 16     x = 7.0 + 25k, k < 15
=====  ==========  =====  =======  =====  ========================  ========================

Widths, spacing and pitch are in um, as set in flow/grk_top/pdn.tcl with an
offset of 5.0 um from the core area, and the centres are those of run top-13's
routed database. Straps that meet the keep-out stop short of it. The M9 straps
at x 355, 357 and 380 end at y 353.48, and the M8 straps at y 355.5 to 382.5
end at x 348.9 (VSS) and 349.5 (VDD).

The next top run doubles the M8 and M9 straps, to a 12.5 um pitch at the same width
and offset (flow/grk_top/pdn.tcl), because run top-13's grid under the east SRAM
column dropped too much (runs/ir-1.rst).

The supply is fed at bump sites laid out by these rules:

- both rails share the bump columns, one over every other M9 strap pair, counted
  from the easternmost pair whose pad stays on the die, so both rails have a
  column beside the east SRAM column and one at the west edge,
- along a column the rails alternate, each on a 50 um pitch,
- each bump is a 16 um pad centred over one of its rail's M9 straps, and is fed
  at three points on that strap, at its centre and 8 um to either side, with the
  rows placed so that one point of every bump lies on an M8 strap of its rail,
- no pad crosses the die edge or reaches into the keep-out.

On run top-13's grid the plan has 63 VDD and 55 VSS bumps. The coordinates are in
signoff/grk_top.bumps.toml, written from the routed grid by
scripts/bump_sources.py (`make bumps`), and they change with the grid.

The drop budget of 3% is split into 0.5% inside the tile and 2.5% in the top,
each measured from ideal supplies at the bump sites. The block's two levels take
the whole budget between them, so no share of it is left for the chip's own
supply network ahead of the bumps. The tile meets its share and the top does not:

========  =====  ====================================  ==============
Level     Limit  Static drop                           Run
========  =====  ====================================  ==============
grk_tile  0.5%   0.23%                                 tile-7
grk_top   2.5%   VDD 3.33% (at u_prior5),              top-13
                 VSS 6.34% (at u_prior1)
grk_top   2.5%   VDD 3.42%, VSS 3.73%, revised bumps   ir-1 on top-13
grk_top   2.5%   VDD 2.72% (at u_prior4),              top-20
                 VSS 2.75% (at u_prior7)
========  =====  ====================================  ==============

The top's figures are estimates, since they rest on the SRAMs' typical view. The
sign-off check adds 4 mW to each SRAM's own Liberty power (2.8 to 3.1 mW), so
it loads each SRAM with 6.8 to 7.1 mW where the specification counts 4 mW. The
worst points lie in the east SRAM column.

Process monitor keep-out
------------------------

The north-east corner holds a 30 x 30 um keep-out for the die's process monitor,
from x 352.752 to 382.752 and y 354.48 to 384.48. It is a placement blockage and
an obstruction on every routing layer. Placement rows stop at its edge, so no
tap or end cap lies in it, and no supply strap or bump reaches into it. The
floorplan check (`make check-final`) found no cell and no wire in it on runs
top-13's and top-20's routed databases. Note that the abstract LEF obstructs the whole outline
on every layer, keep-out included, so the chip's tools must be given the
keep-out separately.

Scan
----

Scan uses ASAP7's SDFH flop, whose only output is QN, so each flop inverts the
data it shifts. A chain of odd length therefore delivers scan_in inverted at
scan_out. Chain k below 16 runs through 1,183 or 1,184 of the top's own
registers and then through chain k mod 2 of tile k/2 (1,215 flops, run tile-7).
Chain 16 holds the top's `pclk` registers and passes through no tile. The reset
synchronisers' flops are in no chain. Chain k enters at scan_in[k] and leaves at
scan_out[k]. In run top-13 the chains are:

=========  ========  =========  ===================  ======  =======
Chain      Clock     Top flops  Tile chain           Length  Inverts
=========  ========  =========  ===================  ======  =======
0 to 6     clk_core  1,183      tile k/2, k mod 2    2,398   no
7          clk_core  1,184      tile 3, chain 1      2,399   yes
8 to 14    clk_core  1,183      tile k/2, k mod 2    2,398   no
15         clk_core  1,184      tile 7, chain 1      2,399   yes
16         pclk      650        none                 650     no
=========  ========  =========  ===================  ======  =======

Chains are stitched by location after placement, so their order changes with
every build. Each run writes its order to build/grk_top/scan_chains.txt. The
scan shift simulation of run top-13's final netlist, with run tile-7's tile,
passed all 17 chains (`make scan-shift-top`). In run top-20, with run tile-8's
tile, chains 0 to 15 are 2,421 or 2,422 flops long and chain 16 is 682, ten of
the seventeen invert, and the simulation passes all 17.

Hand-off views
--------------

`make views` writes the block's views from its routed database into
build/grk_top/views/, and the tile's into build/grk_tile/views/:

================================  ================================================
File                              Contents
================================  ================================================
grk_top.gds, grk_top.lef          layout and abstract
grk_top.synth.v, grk_top.v        synthesized and routed netlists
grk_top.spef                      parasitics of the routed layout
grk_top.MODE.sdc                  constraints of a mode (func or shift), with the port budgets resolved on the built clock tree
grk_top.MODE_ss.lib, _ff.lib      timing model of a mode at SS and at FF
grk_top_ss.lib, grk_top_ff.lib    timing model written with the clocks alone
================================  ================================================

The chip should time the block with the model of the mode that it is in. The
functional models hold `scan_en` and `test_mode` at 0 and the shift models hold
both at 1, so those two ports have no arcs there, and the chip must hold them the
same way. The models written with the clocks alone carry every arc of both
modes, `scan_en` and `test_mode` included, but each arc is the worse of the two
modes. In the functional mode this overstates the reset pins' setup by up to
590 ps at SS (`rst_core_n` against `clk_core` in run views-1, since the
test-mode bypass is counted). These models suit a run that does not tell the
modes apart, such as one that times `scan_en` switching between shift and
capture, for which they alone have arcs.

A model carries arcs and no exceptions. The reset pins' arcs are plain setup
and hold checks against both clocks, and the chip must apply the exceptions of
the mode's SDC to them at the block's pins.

The models are written by OpenSTA's write_timing_model, which times the routed
block and gives each arc a single table. For the clock to output it takes the
latest path alone. The SS models keep that figure, since the chip closes setup
at SS. The FF models are read for hold, so their clock-to-output tables are moved
to the earliest path (flow/write_model.tcl), which leads the latest by 5.2 to
7.1 ps on the tile's outputs and by 5.7 to 15.4 ps on the top's (run views-2, on
the databases of runs tile-7 and top-13). Every input's setup and hold arcs are
left as written, because the writer already takes setup from the latest path and
hold from the earliest.

Where the routed block carries a long wire from an output's last buffer to its
pin, the model keeps the wire's capacitance but not its resistance, so it comes
out early at both corners. At the top this affects the 13 outputs whose pin nets
carry 10.6 to 20.3 fF (most of them `apb_prdata` bits): up to 6.1 ps early at SS,
which is optimistic for setup, and up to 7.7 ps early at FF, which is pessimistic
for hold (run views-2). Every top output with under 3 fF on its pin net is
within 1.7 ps of the routed block at FF. Tile-7's `scan_out[1]` (20.8 fF) is
10.4 ps early at SS and 13.2 ps at FF. Run tile-8 holds the tile's port buffers
at their pins, and its models are within 0.2 ps of the routed tile at both
corners (run views-2).

These views have limits that the chip's analysis must allow for:

- The SRAMs have a typical view only, which is read at every corner. Every
  timing, power and drop figure of the top rests on it and is an estimate. The
  SDC derates the SRAMs by 10% instead of the 5% used elsewhere.
- The top sees each tile through its abstract, so the top's figures rest on the
  tile's Liberty views as well. Flat timing of both netlists with their
  parasitics (run top-13 with tile-7) found func SS setup at -38.1 ps, against
  -23.6 ps in the top's own run. For run top-20 with tile-8 the setup figures
  agree (-53.4 ps), but hold from record SRAM 1 into tile 1's record registers is
  -33.3 ps flat at SS against -15.4 ps through the tile's view.
- Every Liberty model is written one corner and one mode a session. One set of
  RC rules serves both SS and FF.
- The FF models are hold views. With the earliest clock to output they are
  optimistic for setup at FF, by 6.0 to 7.2 ps on the tile's outputs (19.1 ps on
  tile-7's `scan_out[1]`) and 5.8 to 15.7 ps on the top's (run views-2), and the
  top's own FF timing reads the tile's FF model as well. Setup must be closed at
  SS, where the margins are smaller (run top-13: -23.6 ps at SS, +134.5 ps at
  FF), or with flat timing of the netlists.
- The SS models are setup views. Their clock to output comes 1.4 to 14.1 ps
  after the earliest path on the tile's outputs and 6.4 to 25.5 ps on the top's
  (run views-2), so hold timed at SS with them is optimistic by as much, and the
  top's own hold at SS reads the tile's SS model. Hold at SS needs flat timing
  of the netlists, or that much more margin on paths from the block's outputs.
- The output slews and input pin capacitances of every model come from the late
  analysis. At FF the early slews at the tile's outputs are under 0.05 ps
  smaller, and the early loads of its inputs up to 0.14 fF smaller (0.59 fF on
  `clk_core`, run views-2 on tile-7).

Sign-off status
---------------

The tile passes its whole sign-off (SIGNOFF PASS, run tile-7). The top does not:
its first whole sign-off run ends SIGNOFF FAIL (run top-13). The open items,
each with its figure, are listed in signoff/pending and in the README:

- routing, DRC and LVS (238 rule violations and 39 shorts, 32 DRC markers, 29
  LVS shorts),
- setup (-23.6 ps func at SS, -258.9 ps shift at SS on the reset input's path)
  and hold (-15.8 ps at SS),
- clock skew at the port registers (75.3 ps at SS), clock slew and pin slew,
- IR drop (see Supply),
- the comparison of the netlist with the RTL (28 of 19,920 registers), which is
  fixed in synthesis but not yet in a layout.

No timing or drop analysis of the block inside the chip has been run.
