Erbachel-GRK interface
======================

This document gives the ports of both levels, the APB register map and the
outcome wherever two requests meet on one address or resource. Formats and
word layouts are in doc/spec.rst.


Top ports
---------

===================  ======  =====  ===========================================
Port                 Dir     Width  Description
===================  ======  =====  ===========================================
clk_core             in      1      core clock, 1.0 GHz
rst_core_n           in      1      core reset, active low, asynchronous assert
tick_valid           in      1      tick strobe, one tick per cycle at most
tick_data            in      64     tick word
greek0_valid ...     out     1      stream strobe, one per stream (0 to 3)
greek3_valid
greek0_data ...      out     144    output word, one per stream (0 to 3)
greek3_data
pclk                 in      1      APB clock, 100 MHz, asynchronous
presetn              in      1      APB reset, active low, asynchronous assert
apb_psel             in      1
apb_penable          in      1
apb_pwrite           in      1
apb_paddr            in      12     byte address, word aligned
apb_pwdata           in      32
apb_prdata           out     32
apb_pready           out     1
apb_pslverr          out     1
scan_en              in      1      scan shift enable
test_mode            in      1      scan test mode, bypasses reset synchronisers
scan_in              in      17     scan chain inputs
scan_out             out     17     scan chain outputs
===================  ======  =====  ===========================================

Ticks are sampled on the rising edge of `clk_core` with `tick_valid` high. The
feed decoder abuts the west edge and the ports have 400 ps of input delay. The
output streams are registered, valid-only and have 550 ps of output delay. APB
follows the AMBA 3 APB protocol on `pclk` with 5 ns of delay each way.


Tile ports
----------

===========  ====  =====  ====================================================
Port         Dir   Width  Description
===========  ====  =====  ====================================================
clk_core     in    1      core clock
rst_n        in    1      synchronous reset from the top, active low
rec_valid    in    1      a record is on rec_data this cycle
rec_tag      in    1      walk tag of the record
rec_put      in    1      put flag of the record
rec_data     in    192    ln K, sqt, hit, rate, vst, recip, drift, kdisc
spot_valid   in    1      write spot_data into the spot bank of spot_tag
spot_tag     in    1      spot bank select
spot_data    in    72     S in 23:0, ln S in 47:24, 1/S in 71:48
res_valid    out   1      a result is on res_data this cycle
res_data     out   120    delta, gamma, vega, theta, vanna (24 bits each)
res_sat      out   5      saturation flags in the same order
scan_en      in    1      scan shift enable
scan_in      in    2      scan chain inputs
scan_out     out   2      scan chain outputs
===========  ====  =====  ====================================================

`rec_data` carries the record fields in this order from bit 0: ln K, sqt, hit,
rate, vst, recip, drift and kdisc, 24 bits each. rec_valid is high in at most
one cycle of every four, and successive records are a multiple of four cycles
apart. The tile samples a result for the record that it sampled at edge c at
edge c + `TILE_LATENCY` (22), where res_valid is high for one cycle.

The spot terms of tag g must be sampled (spot_valid high) no later than two
edges after the first record of tag g. The tile reads a record's spot bank at
edges c + 4, c + 15 and c + 16, so the bank of tag g must not be written again
before edge c + 16 of the last record of tag g. Back-to-back walks of 1,024
cycles meet both rules with a wide margin. The result fields are loaded at
different edges and are all valid together only while res_valid is high. The
tile's port budgets are these: the `rec_*` inputs arrive 0.45 ns after the
clock, the `spot_*` inputs 0.30 ns after it, and the `res_*` outputs are needed
0.40 ns before the next edge.


APB register map
----------------

============== ====================== ==== ===================================================
Offset         Register               Type Fields
============== ====================== ==== ===================================================
0x000          CTRL                   RW   0: walk enable (reset 0)
0x004          STATUS                 RO   0: walk busy (from a walk's start until its last
                                           word has left, seen through a synchroniser),
                                           1: core in reset, 2: queue overflow (sticky),
                                           3: command busy
0x008          WALK_COUNT             RO   15:0: walks started since the core reset, wraps
                                           from 65,535 to 0
0x00C          DROP_COUNT             RO   15:0: ticks dropped since the core reset or the
                                           last clear-status command, wraps from 65,535 to 0
                                           (STATUS bit 2 stays set)
0x010          INDEX                  RW   10:0: option index of table commands
0x014          COMMAND                WO   2:0: 1 load, 2 read-back, 3 clear table,
                                           4 clear status
0x020 to 0x03C RECORD0 to RECORD7     RW   staged record, word w holds record bits
                                           32w + 31 down to 32w
0x040 to 0x05C READBACK0 to READBACK7 RO   record returned by the last read-back, same layout
============== ====================== ==== ===================================================

Other offsets read as zero and ignore writes. Bits not listed read as zero and
ignore writes. Every access completes with OKAY unless stated below. Reads of
COMMAND return zero.

A write to COMMAND holds PREADY low until the command has completed in the core,
so the transfer's completion is the command's completion. Bits 31:3 of COMMAND
are ignored. The counters are carried to `pclk` in Gray code, through two
synchroniser flops and one register, so they lag the core by less than four
`pclk` cycles. A read returns a value that the counter held no more than three
`pclk` cycles and two `clk_core` cycles before the cycle in which PREADY is high
(32.0 ns at most in tests/counters/run.sh), or zero while STATUS bit 1 is set.
INDEX, RECORD0 to RECORD7 and READBACK0 to
READBACK7 hold data only and are never reset, so they are unknown after
power-up. CTRL resets to zero.


Table commands
--------------

A command crosses to `clk_core` by a four-phase handshake.

1. The COMMAND write waits until any hold-off has ended and the previous
   acknowledge is low. The code is then loaded and the request rises one
   `pclk` cycle later. INDEX and RECORD0 to RECORD7 already hold the operands.
2. The core sees the request through a two-flop synchroniser and, unless the
   APB side is in reset, opens the command. Code, index and staged record stay
   stable while it is open.
3. The core executes the command, then raises the acknowledge.
4. The APB side sees the acknowledge through a synchroniser, loads READBACK0 to
   READBACK7 for a read-back, drops the request and completes the transfer with
   OKAY one cycle later.
5. The core drops the acknowledge when it sees the request low.

STATUS bit 3 reads the core's busy level (command open or acknowledge high),
seen through a synchroniser, ORed with the APB side's open request. A command
holds PREADY low for its execution time plus at most 6 `pclk` cycles, two before
the request rises and up to four after the acknowledge rises. The execution time
runs from the `pclk` edge that raises the request to the `clk_core` edge that
raises the acknowledge. It is at most 6 `clk_core` cycles for a clear-status, 13
for a read-back and 1,034 for a clear. A load executes within 730 `clk_core`
cycles while the feed keeps to its contract (doc/spec.rst, Loads), whatever the
vol and rate ticks. A command held off after `presetn` waits that much longer.

These cases complete at once with PSLVERR, and change no register and raise no
request:

- a COMMAND with a code other than 1 to 4 in bits 2:0,
- a COMMAND while STATUS bit 1 (core in reset) is set,
- a command that is waiting or open when the core enters reset.

Every other access completes with OKAY. INDEX and RECORD0 to RECORD7 live in the
`pclk` domain and take writes while the core is in reset. STATUS bit 1 asserts within
3 `pclk` cycles of `rst_core_n` falling and clears within 5 `pclk` cycles after
it rises.

After `presetn` the APB side holds off writes to INDEX, RECORD0 to RECORD7 and
COMMAND (with wait states) until the first `pclk` cycle in which the core's busy
level is low. The core finishes any command that it has accepted and accepts
none while it sees `presetn` low. A transfer that starts in the first two `pclk`
cycles after `presetn` rises waits and then completes normally.


Feed contract
-------------

Vol and rate ticks for the options of one bank (one tile, options 256t to
256t + 255) must number at most 16 + floor(W / 4) in any window of W cycles.
This is one tick in four cycles on average, in bursts of at most 16. The tick
port itself carries at most one tick per cycle. Within this contract no tick is
dropped. A tick beyond it that finds the refresh queue full, with no entry for
its option, is dropped, DROP_COUNT counts it and STATUS bit 2 is set until a
clear-status command or a core reset.

Spot ticks are not limited. Spot ticks that arrive before the function pipeline
takes the pending spot are merged, and the latest wins.


Colliding requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - two vol (or rate) ticks for one queued option
     - the entry keeps the later value
   * - vol tick and rate tick for one queued option
     - the entry keeps both
   * - tick for an option whose refresh is in flight
     - a new entry, issued after the write-back
   * - load for an option with a queued tick
     - the load replaces the entry
   * - tick for an option with a queued load
     - the tick's value replaces the load's vol or rate, and the entry stays a
       load
   * - load for an option whose refresh is in flight
     - the load waits until the write-back has landed, then overwrites it
   * - full queue and a tick for a new option
     - the tick is dropped and counted
   * - full queue and a load
     - the load takes the queue's load entry
   * - clear-status and a tick drop
     - the drop is counted after the clear or not at all (the order is free),
       and DROP_COUNT and STATUS bit 2 agree
   * - walk read and refresh write of one record
     - the walk sees the whole old or the whole new record, by slot order
   * - spot terms ready at a walk-start boundary
     - that walk uses them
   * - spot terms ready after the boundary
     - they request the next walk
   * - clear command and queued tick entries
     - the entries are discarded
   * - clear command and refreshes in flight
     - their write-backs are cancelled
   * - ticks during a clear
     - vol and rate ticks sampled from 4 `pclk` cycles after the COMMAND
       transfer starts (later if it is held off after `presetn`) until 6 `pclk`
       cycles before it completes are ignored, and nearer either end the order
       is free. Spot ticks are taken.
   * - read-back during a refresh of the option
     - the old or the new record, by slot order (the order is free)
   * - walk prior write-back and a load's prior clear of one option
     - the walk shows the old or the new record. With the old one its prior
       write-back lands before the clear, and with the new one it reads the
       cleared prior.
   * - table command while the core is in reset
     - completes at once with PSLVERR
   * - core reset during an open command
     - the transfer ends with PSLVERR
   * - presetn during an open command
     - the core finishes the command, and the APB side holds off until it has.
       A read-back cut this way leaves READBACK0 to READBACK7 as they were or
       loads them with the record read (the order is free).
