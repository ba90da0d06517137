top-3: top placed within the setup target
=========================================

Runs top-1 and top-2 missed setup by 136 and 281 ps on paths that crossed the
refresh queue's select twice in one cycle, or carried the command state and walk
enable to all eight banks in one cycle. The RTL now decides the issue a cycle
ahead, registers the tick-merge and load-index match vectors and the drop
decision, and gives each row of banks its own register copies of the command
controls and a register stage on the refresh read. That added about 830 flops.

The top synthesized to 92,117 cells (12,939 um2 of its own logic, 19,576 flops,
263 clock gates). The floorplan gave a west strip of 53.0 um and a die of
349.1 x 384.5 um. All 17 scan chains were stitched and the floorplan check
passed. Detailed placement at the slow corner, with 5% derates, 30 ps of setup
uncertainty, scan flops and ideal clocks::

    Figure setup_wns_ps -44.4
    Figure setup_tns_ps -60.5
    Figure cells 99132
    Figure slvt_pct 13.7
    Figure utilization_pct 71.1

The worst path runs from u_issue/refresh_written through the sequencer to
g_bank[6].u_bank/record_enable, about 600 ps of it buffers on the wire to the
far bank.

The global route estimate (three rip-up rounds) still overflows, mostly on M6,
the top's only horizontal layer over the tiles, and it puts setup at -63.9 ps::

    M4             1431421        373181           26.07%             4 /  0 / 922
    M6             1896410        617151           32.54%             3 /  0 / 2302
    Total         10661313       3073532           28.83%            12 /  3 / 3487
    worst slack max -63.88

Each row still carries the banks' refresh words west and the write-back word
east, next to the tiles' results and the spot terms. Narrowing those words, so
that each bank keeps the fields a refresh does not change, is the next change
to the architecture. Timing views of the tile are estimates from its placement
(run tile-3), and the SRAMs have a typical view only.

==================  =========  =========  =========
Figure              top-1      top-2      top-3
==================  =========  =========  =========
synthesized cells   85,796     88,135     92,117
WNS placed (ps)     -136.0     -280.6     -44.4
TNS placed (ps)     -40,576    -108,222   -60.5
WNS route est (ps)  stopped    -264       -63.9
overflow            stopped    3,426      3,487
==================  =========  =========  =========
