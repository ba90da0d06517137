views-2: FF models with the earliest clock to output
====================================================

In run views-1 `make check-views` failed at FF on almost every output of both
levels, since the Liberty models gave each output the clock to output of its
latest path and the earliest path comes up to 14 ps sooner. The FF models, the
tile's abstract among them, now carry the earliest path's figure, and the FF
rows of the check fail only on outputs with long port wires, on the pessimistic
side.

As in run views-1, the views were built and checked in a worktree with a build
folder of its own, from copies of run tile-7's final database, views and
abstract and of run top-13's final database, with a makefile outside the
repository that gives the copied files empty rules. The Liberty abstracts (the
tile's three corners, the top's SS and FF) were written by hand, since the
abstract rule runs each level on its own thread count (6 and 8)::

    LEVEL=grk_tile BUILD_DIR=build/grk_tile NUM_CORES=2 ABSTRACT_VIEW=fast \
      openroad -exit -no_init -threads 2 flow/abstract.tcl
    make -f Makefile -f given.mk views-tile views-top
    make -j2 -f Makefile -f given.mk check-views-tile check-views-bad
    make -j2 -f Makefile -f given.mk check-views-top

Each session ran on 2 threads, at most two side by side. The tile's views took
under 3 minutes and its check under 4. The top's FF abstract took 2.5 minutes,
its views 8 minutes and its check 10.5 minutes.

Cause
-----

The installed OpenSTA (3.1.0, also inside OpenROAD 26Q2) ships no source, so
the source of its scene-based releases (search/MakeTimingModel.cc) was read. write_timing_model times the level once and fixes its analysis at max for
everything it builds from the graph. For each output it merges every clocked
path at the pin by clock edge and output edge and keeps the latest arrival. The
table around that figure comes from the driving cell at the max analysis point,
and the port capacitances are the max loads. For the inputs it visits both the
setup and the hold path ends, so setup comes from the latest path and hold from
the earliest, which is why every input already agreed within 0.01 ps. Liberty
has one table pair per arc, and the writer has no option for the early analysis.

At FF the early analysis is faster because it takes the low end of every input
pin's capacitance range (0.471 fF against 0.596 fF on a BUFx2 input) and the
smaller slews that follow. On the clock tree this is the 38.39 against 40.20 fF
of run views-1.

Three ways were judged:

- A second table pair on each output, with the early figure. OpenSTA keeps only
  the first of two `rising_edge` groups between the same pins, for both
  analyses. A cell with a 100 ps and a 90 ps group from `clk` to `q` timed at
  100 ps early and late with the 100 ps group first, and at 90 ps both ways with
  the 90 ps group first, with and without `min_delay_flag`. The parent would
  not see both figures.
- The low pin capacitances in the writer's analysis. This would move every
  input's setup along with the outputs, and covers only the load part of the
  difference, not the slews or outputs reached by several paths. It was not
  tried.
- A model of the early analysis for the FF corner, which is read for hold.
  This was chosen.

Fix
---

flow/write_model.tcl wraps write_timing_model for flow/mode_model.tcl and
flow/abstract.tcl. At FF it then times every output from the rising edge of each
clock, earliest and latest path for each output edge, with the port loads taken
off as the writer takes them off, and moves the `cell_rise` and `cell_fall`
tables of each `rising_edge` arc by the difference. The slew tables, port
capacitances, setup and hold arcs and clock tree arcs stay as written, and the
SS and TT views are not touched. The script stops with an error on an output
launched on a falling edge, on an input-to-output arc, on an output edge with
only one of the two analyses, on a negative lead, and on any table without a
lead or lead without a table. The view is written under a temporary name and
renamed at the end, so that a failed session leaves no view with the latest
figure. The Makefile's abstract and views rules depend on the new script.

On a copy of tile-7's late functional FF model, in tclsh, the table rewrite
stopped on a missing lead (`res_valid`, fall), on a lead without a table and on
a model with a combinational arc, each time leaving the file as it was, and
moved all 256 tables with a complete set of leads. The errors of the timing
part (falling edge, one analysis only, negative lead) were not tried on a bad
database.

The lead is 5.2 to 7.1 ps on the tile's outputs (`scan_out[0]` to
`res_data[51]`) and 5.7 to 15.4 ps on the top's (`apb_prdata[29]` to
`scan_out[13]`). Each table moves by one figure, and every other line of the
tile's FF models is the same as before (256 of 9,747 lines differ). The tile's
SS and TT views, all of its SDC and the top's SS abstract come out byte for byte
as in runs tile-7 and top-13. In the top's FF abstract, besides its 1,262 clock
to output tables, four slew rows of `scan_out` bits moved by under 0.005 ps,
since the top now reads the tile's new FF model.

Results
-------

Worst row of each case, as view minus netlist, and failing rows. At FF a
negative figure is early, so pessimistic for hold. Before is run views-1, whose
tile figures this run reproduced exactly with the old scripts:

======  ======  ======  ======================  ==============  ======================  ============
Level   Mode    Corner  outputs before          failing before  outputs after           failing after
======  ======  ======  ======================  ==============  ======================  ============
tile    func    SS      -10.4 scan_out[1]       1 of 401        -10.4 scan_out[1]       1 of 401
tile    func    FF      +6.9 res_data[51]       127 of 401      -13.2 scan_out[1]       1 of 401
tile    shift   SS      -10.4 scan_out[1]       1 of 401        -10.4 scan_out[1]       1 of 401
tile    shift   FF      +6.9 res_data[51]       127 of 401      -13.2 scan_out[1]       1 of 401
tile    merged  SS      -10.4 scan_out[1]       1 of 401        -10.4 scan_out[1]       1 of 401
tile    merged  FF      +6.9 res_data[51]       127 of 401      -13.2 scan_out[1]       1 of 401
top     func    SS      -6.1 apb_prdata[11]     5 of 766        -6.1 apb_prdata[11]     5 of 766
top     func    FF      +14.0 greek2_data[138]  591 of 766      -7.7 apb_prdata[11]     13 of 766
top     shift   SS      -6.1 apb_prdata[11]     5 of 766        -6.1 apb_prdata[11]     5 of 766
top     shift   FF      +14.0 greek2_data[138]  591 of 766      -7.7 apb_prdata[11]     13 of 766
top     merged  SS      -6.1 apb_prdata[11]     5 of 768        -6.1 apb_prdata[11]     5 of 768
top     merged  FF      +14.0 greek2_data[138]  591 of 768      -7.7 apb_prdata[11]     13 of 768
======  ======  ======  ======================  ==============  ======================  ============

Every input's setup and hold still agrees within 0.01 ps in every case. At FF
the tile's other 127 outputs are now within 0.1 to 1.4 ps of the netlist's
earliest path, all of them early. `make check-views-bad` gave the same planted
and real failures as in run views-1.

The FF rows that still fail are the outputs with long wires behind their last
buffer, and all of them fail on the pessimistic side for hold. The model keeps
the wire's capacitance but not its resistance, so it comes out early at both
corners. Before, the late figure at FF hid most of this. The tile's
`scan_out[1]` carries 20.8 fF. The top's 13 failing outputs (eleven `apb_prdata`
bits, `scan_out[9]` and `scan_out[12]`) carry 10.6 to 20.3 fF on their pin nets,
where every top output with under 3 fF (586 of 631) is within 1.7 ps and every
one under 10 fF within 4.4 ps.

The same check on run tile-8, whose port buffers are held at their pins
(flow/port_buffers.tcl), with its final database copied and its FF abstract and
views written again, passes every case::

    VIEWS PASS 6 cases, every judged arc within 5 ps

Its worst rows are -0.2 ps at both corners (`res_data[38]` at SS,
`res_data[55]` at FF), where run tile-8 had failed 127 rows of each FF case
(+6.9 ps at `res_data[49]`). Its lead is 5.2 to 7.5 ps.

What the FF models now get wrong
--------------------------------

Their clock to output is early for setup by the lead. Timed at FF, the tile's
models give each output's latest path 6.0 to 7.2 ps early (19.1 ps on tile-7's
`scan_out[1]`, with its wire), where they were within 1.3 ps before, and the
top's 5.8 to 15.7 ps early. The top's own timing at FF reads the tile's FF
abstract, so its setup there is optimistic by up to the tile's lead on paths
from a tile's outputs. This is the right trade for a view that is read for
hold. The check judges the FF views on hold and the SS views on setup, and at
FF setup has the most margin: run top-13 met setup at FF by 134.5 ps in its own
run and by 90.6 ps in flat timing, and missed it by 23.6 ps at SS. Setup is
closed at SS, whose models keep the latest path, and in flat timing, which reads
the netlists. The late figure left the FF views optimistic for hold, at the
corner where hold is judged, by more than the check's bound.

The SS models are setup views in the same way. Their clock to output comes 1.4
to 14.1 ps after the earliest path on the tile's outputs and 6.4 to 25.5 ps on
the top's (functional mode), so hold timed at SS with them is optimistic by as
much. The check does not judge it, and the top's own hold at SS reads the tile's
SS abstract.

The output slews and input pin capacitances stay those of the late analysis. On
tile-7 at FF with the functional SDC, the early slews at the outputs are under
0.05 ps smaller, and the early loads of the inputs are up to 0.14 fF smaller
(0.59 fF on `clk_core`).

Hand-off
--------

handoff/grk_tile/grk_tile_ff.lib is still run tile-7's abstract with the latest
figure, so sign-off's rebuilt check will fail on it until handoff/grk_tile is
renewed (pending row grk_tile:rebuilt). The abstract rule depends on the new
script, so `make` writes the tile's abstract again, and the top's stages from
its floorplan on read the new FF view.

Two sessions of write_model on top-13's database wrote the timing groups of
`presetn`, `rst_core_n`, `scan_en` and `test_mode`, the pins with arcs against
both clocks, in a different order. As sets of groups the two files are equal.

Not run
-------

- The top on run tile-8, and any top run with the new FF view. The top's
  netlist side of the check read the tile's new FF abstract.
- The top's TT abstract, and a byte comparison of the top's mode models at SS
  with the old scripts, which no earlier run kept. Their check rows are as in
  run views-1.
- Sign-off and flat timing on the new views. The committed hand-off views were
  not renewed.

The top's shift SDC differs from run top-13's in the reset pins' input delays
and exceptions, which changed since (commit cef0e14). The models read only its
clocks, port loads and case analysis.
