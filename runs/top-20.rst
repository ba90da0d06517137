top-20: the top on the RTL with the refresh bounds and the counters' mask
=========================================================================

Run top-20 is the first top run on the RTL of commit 984551f, whose refresh queue
keeps an entry for a load, whose issue logic grants a record that has waited four
cycles in its read buffer ahead of landings, and whose counters read zero while
the core is in reset. It was built by `make build/grk_top/8_groute.odb` on 8
threads at commit 19fee9b, the first flow that splits the scan enable and test mode
into fanout trees before the timing-driven placement, and its global route ran at
commit ad9a741, which lets an overflow of at most 20 units go on to the detailed
router. Run top-19 and then the tile's sign-off run ran beside it.

Placement
---------

Synthesis gives 95,818 cells, 2,174 more than the RTL before the change (93,644 in
top-19). A placement trial of the RTL with the refresh changes alone (commit
09a3173, without the fanout trees, 6 threads, beside top-19) gave the same size
and took 54 minutes of global placement.

=================  ==========  ==========  =========  ==========  =======  ===========
Run and stage      Time        Setup (ps)  TNS (ps)   Hold (ps)   Cells    Utilization
=================  ==========  ==========  =========  ==========  =======  ===========
trial, 5_gplace    54 min      -202.2      -2,254.2   +8.6        103,058  65.1%
trial, 6_dplace    2 min       +11.1       0.0        +9.2        103,062  65.1%
top-20, 5_gplace   12 min      -372.7      -4,520.0   +21.6       103,120  65.2%
top-20, 6_dplace   2 min       +5.6        0.0        +21.4       103,128  65.2%
=================  ==========  ==========  =========  ==========  =======  ===========

The fanout trees took the scan enable's 20,258 loads onto 1,150 buffers, these onto
76 and those onto 4, so that the input buffer drives four loads before the
timing-driven placement. Global placement then took 12 minutes against the trial's
54 and top-19's 71. Setup at the end of global placement reads worse, but its
repair in detailed placement meets it, as in the trial.

Clock tree and global route
---------------------------

The clock tree stage (19 minutes) ended at setup -143.6 ps and hold -49.2 ps with
6,073 hold buffers and 120,538 cells. The setup miss runs from the command's
bank_cancel register through three BUFx2 hold buffers on a net of 27.3 fF to bank
3's write record, and the hold miss is record SRAM 1 into tile 1's rec_data.

The global route (161 minutes) had no overflow after 14 extra rounds, and each of
its three routes passed the overflow check with 0 units. Before repair it read
setup -185.3 ps and hold -68.5 ps, and after repair setup -112.4 ps (TNS -608.4 ps)
and hold -42.3 ps, on 124,619 cells at 66.7%. Stack samples of its design repair
showed each new repeater rerouting the dirty nets and scanning the whole grid for
overflow (grt::FastRouteCore::getOverflow3D under ensureWireParasitic), which is
where most of the stage's time goes.

Not run
-------

The session ended before the detailed route. Repair after the route, fill, GDS,
views and sign-off did not run, and the stage times so far (synthesis 8 minutes,
global placement 12, detailed placement 2, clock tree 19, global route 161) leave
the run budget unmet.
