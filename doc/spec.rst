Erbachel-GRK specification
==========================

Erbachel-GRK evaluates delta, gamma, vega, theta and vanna for every option of a
2,048-option chain on one underlying, and reports how much each Greek has changed
since the option was last evaluated. Market-data ticks enter on the west edge. A
shared function pipeline turns a spot tick into the spot terms and a vol or rate
tick into refreshed per-option terms, which are written back to the option table.
A sequencer then walks the chain, eight tiles compute the Greeks, and the top
subtracts the prior Greeks and sends the changes out on four streams on the east
edge. The block runs on `clk_core` at 1.0 GHz. Its control interface is APB on
`pclk` at 100 MHz, asynchronous to `clk_core`.

The block is built as two levels. The tile (`grk_tile`) is hardened once and
placed eight times. The top (`grk_top`) holds the 16 SRAMs, the shared logic and
the eight tile instances.

This document is the reference for the RTL, the reference model in `model/` and
the testbench. The ports, the register map and the outcome of colliding requests
are given in doc/interface.rst.


Number formats
--------------

Every value is a signed 24-bit two's-complement fixed-point number. We write
Qi.f for a format with i integer bits (sign included) and f fraction bits, with
i + f = 24. The raw integer r of a Qi.f value v is v times 2^f.

Three primitive operations define all arithmetic. Every result is first rounded
to nearest, ties to even, and then saturated to the 24-bit range
[-2^23, 2^23 - 1].

``rne(x, s)``
    For s > 0, x divided by 2^s and rounded to nearest with ties to even. For
    s <= 0, x times 2^-s.

``mul(a, fa, b, fb, fr)``
    sat(rne(a * b, fa + fb - fr)), where a * b is the exact product of the raw
    values.

``add(a, fa, b, fb, fr)``
    The raw values are aligned exactly to F = max(fa, fb) fraction bits and
    added, then sat(rne(sum, F - fr)). A subtraction adds the negated raw value,
    taken exactly (the negation of -2^23 is 2^23 before saturation).

A result that saturates sets the saturation flag of that operation. Only the
flags named below are reported. Every other saturation is silent.

Supported input ranges
~~~~~~~~~~~~~~~~~~~~~~

====================  =============  ==========================  ============
Quantity              Format         Supported range             Clamp
====================  =============  ==========================  ============
spot S                Q12.12         1 to 2,047.99976            yes, at tick
strike K              (log only)     1 to 2,047                  no
log strike ln K       Q4.20          0 to 7.62                   no
expiry T              Q6.18          1/256 to 16 years           no
root expiry           Q4.20          1/16 to 4                   no
1/(2T)                Q9.15          1/32 to 128                 no
volatility            Q4.20          1/64 to 4                   yes, refresh
rate                  Q2.22          -1/4 to +1/4                yes, refresh
====================  =============  ==========================  ============

The host computes ln K, T, root expiry and 1/(2T) for a load and writes them as
record fields. A spot tick value is clamped to the raw range [4096, 2^23 - 1].
Volatility is clamped to the raw range [2^14, 2^22] and rate to [-2^20, 2^20]
each time a refresh uses them, and the clamped values are the ones written back.
Clamping is silent.

Derived and internal values
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  ======  ===========================================
Value                  Format  Notes
=====================  ======  ===========================================
ln S                   Q4.20
1/S                    Q2.22
vol x root expiry      Q6.18   clamped to at least raw 256 (1/1024)
reciprocal term        Q12.12  1 / (vol x root expiry)
rate x expiry          Q4.20
drift                  Q8.16
log discount argument  Q5.19   ln K - rate x expiry
discounted strike      Q18.6   K exp(-rate x expiry)
x                      Q4.20   ln S - ln K
d1, d2                 Q8.16   saturate silently at +-128
N(d), n(d)             Q2.22
=====================  ======  ===========================================

The Greeks and their changes use these formats.

=======  ======  ===========  ===========================
Greek    Format  Range        Step
=======  ======  ===========  ===========================
delta    Q2.22   +-2          2.4e-7
gamma    Q10.14  +-512        6.1e-5
vega     Q13.11  +-4,096      4.9e-4
theta    Q16.8   +-32,768     3.9e-3 (per year)
vanna    Q6.18   +-32         3.8e-6
=======  ======  ===========  ===========================

We chose Q8.16 for d1 and d2 because x times the reciprocal term reaches about
7,800 at the corner of the supported ranges (S = 2,047, K = 1, vol 1/64, expiry
1/256), and a format wide enough for that leaves only 10 fraction bits. A step of
0.001 in d1 is too coarse for an ordinary option: with K = 100, vol 0.2, one year
and spot moving from 100.00 to 100.01, d1 moves by 0.0005. Beyond \|d\| = 8 the
normal functions are already clamped (N = 0 or 1, n = 0), so saturating d1 and
d2 at +-128 alters no Greek.


Piecewise-quadratic evaluation
------------------------------

Five functions are evaluated by table: ln(1 + f), 1/(1 + f) and 2^f on f in
[0, 1), and N(a) and n(a) on a in [0, 8). Each interval is split into
`SEGMENTS` equal segments (32, 64 or 128, set in `grk_pkg`; the build uses 64).
Let `SB` = log2(SEGMENTS).

Coefficients
~~~~~~~~~~~~

For segment i with local coordinate u in [0, 1), the quadratic passes through
the exact function values y0, ym and y1 at u = 0, 1/2 and 1:

- c0 = y0
- c1 = 4 ym - 3 y0 - y1
- c2 = 2 y0 - 4 ym + 2 y1

Each coefficient is stored in Q2.22, rounded to nearest with ties to even. The
tables are written by `model/gen_coeffs.py` into `rtl/grk_coeff_pkg.sv` and read
by the model from the same generator, so both use the same integers.

Evaluation
~~~~~~~~~~

With index i and a 16-bit local fraction u16 (unsigned, u = u16 / 2^16):

1. t = sat(rne(c2 * u16, 16))
2. p = sat(c1 + t)
3. v = sat(rne(p * u16, 16))
4. y = sat(c0 + v)

All values are raw Q2.22 integers.

Index and fraction
~~~~~~~~~~~~~~~~~~

For the mantissa functions, the input is a 22-bit fraction `m22` (the bits below
the leading one, left-aligned). The index is the top `SB` bits of `m22`, and u16
is the next 16 bits (bits below those are dropped; for SEGMENTS = 128 the
missing low bit is zero).

For N and n, the input is a = \|d\| as an unsigned raw Q8.16 value. If
a >= 8 x 2^16, then N(a) = 2^22 (1.0) and n(a) = 0. Otherwise a has 19
significant bits, the index is its top `SB` bits, and u16 is the next 16 bits
(padded with zeros on the right when fewer remain).


Function units
--------------

Log
~~~

Input x with fx fraction bits, output ln x in Q4.20. A raw input below 1 is
taken as 1. Let p be the position of the leading one of x (bit 0 is the least
significant), and m22 = (x - 2^p) shifted left by 22 - p. With g = ln(1 + f)
from the table,

    ln x = rne((p - fx) * LN2 + g, 2)

saturated, where LN2 = 2,907,270 (ln 2 in Q2.22, rounded). The spot pipeline
uses fx = 12.

Reciprocal
~~~~~~~~~~

Input x with fx fraction bits, output with fy fraction bits. A raw input below 1
is taken as 1. With p and m22 as for the log and g = 1/(1 + f) from the table
(Q2.22), the result is sat(rne(g, 22 + p - fx - fy)). The spot pipeline uses
fx = 12 and fy = 22 for 1/S. The refresh uses fx = 18 and fy = 12 for the
reciprocal term.

Exponential
~~~~~~~~~~~

Input y in Q5.19, output in Q18.6. Let z = y * LOG2E, where LOG2E = 6,051,102
(log2 e in Q2.22), so z has 41 fraction bits. Let k = floor(z / 2^41) and
m22 = bits 40 down to 19 of z (the fraction of z truncated to 22 bits). With
g = 2^f from the table, the result is sat(rne(g, 16 - k)).


Refresh terms
-------------

A refresh computes the four derived terms of one record. The inputs are the
record's ln K, T and root expiry and a volatility and a rate (from the record,
a tick or a load), clamped as above.

1. vst = max(mul(vol, 20, root expiry, 20, 18), 256)
2. recip = reciprocal(vst, fx = 18, fy = 12)
3. rt = mul(rate, 22, T, 18, 20)
4. rtr = mul(rt, 20, recip, 12, 16)
5. drift = add(rtr, 16, vst, 19, 16), that is vst taken as a Q5.19 value (half
   of vol x root expiry)
6. ly = add(ln K, 20, -rt, 20, 19)
7. kdisc = exponential(ly)

The refresh writes back vol, rate, vst, recip, drift and kdisc, and keeps every
other field but bits 255:242, which it writes as zero.


Tile arithmetic
---------------

The tile takes the spot terms S, ln S and 1/S and the record fields ln K, root
expiry (sqt), 1/(2T) (hit), rate, vst, recip, drift and kdisc, and the put flag.

1. x = add(ln S, 20, -ln K, 20, 20)
2. xr = mul(x, 20, recip, 12, 16)
3. d1 = add(xr, 16, drift, 16, 16)
4. d2 = add(d1, 16, -vst, 18, 16)
5. Nd1 = N(d1), Nd2 = N(d2), nd1 = n(d1). For d < 0, N(d) = 2^22 - N(\|d\|) and
   n(d) = n(\|d\|).
6. delta = Nd1 for a call, add(Nd1, 22, -2^22, 22, 22) for a put
7. sn = mul(S, 12, nd1, 22, 13)
8. vega = mul(sn, 13, sqt, 20, 11)
9. ns = mul(nd1, 22, 1/S, 22, 23)
10. gamma = mul(ns, 23, recip, 12, 14)
11. snv = mul(sn, 13, vst, 18, 9)
12. t1 = mul(snv, 9, hit, 15, 8)
13. rk = mul(rate, 22, kdisc, 6, 8)
14. nq = Nd2 for a call, 2^22 - Nd2 for a put
15. t2 = mul(rk, 8, nq, 22, 8)
16. theta = add(-t1, 8, -t2, 8, 8) for a call, add(-t1, 8, t2, 8, 8) for a put
17. nd = mul(nd1, 22, d2, 16, 20)
18. nds = mul(nd, 20, sqt, 20, 18)
19. vn = mul(nds, 18, recip, 12, 18)
20. vanna = add(-vn, 18, 0, 18, 18)

The saturation flag of a Greek is the flag of the step that forms it (6, 8, 10,
16 and 20). Inside the supported ranges only these can saturate.


Option record and prior word
----------------------------

Each tile has one record bank (`fakeram7_256x256`) and one prior bank
(`fakeram_256x128`). Option o = 256 t + k lives at address k of the banks of
tile t. The SRAMs have no write mask, so every write writes the whole word.

=======  =========  =======  ===============================================
Bits     Field      Format   Written by
=======  =========  =======  ===============================================
23:0     ln K       Q4.20    load
47:24    T          Q6.18    load
71:48    sqt        Q4.20    load
95:72    hit        Q9.15    load
119:96   vol        Q4.20    load, vol tick (clamped by refresh)
143:120  rate       Q2.22    load, rate tick (clamped by refresh)
167:144  vst        Q6.18    refresh
191:168  recip      Q12.12   refresh
215:192  drift      Q8.16    refresh
239:216  kdisc      Q18.6    refresh
240      loaded     flag     load sets it, clear clears it
241      put        flag     load
255:242  zero                as zero, by every load, refresh and clear
=======  =========  =======  ===============================================

A tick refresh writes the loaded and put flags back as it read them. A load
writes the put flag from its staged record and sets loaded.

The prior word holds the Greeks of the option's last evaluation: delta in 23:0,
gamma 47:24, vega 71:48, theta 95:72 and vanna 119:96. Bits 127:120 are zero.


Tick word
---------

A tick is one 64-bit word with `tick_valid` high for one cycle.

=======  ========  =====================================================
Bits     Field     Meaning
=======  ========  =====================================================
63:62    kind      0 spot, 1 vol, 2 rate, 3 ignored
42:32    index     option index, for vol and rate ticks
23:0     value     S in Q12.12, vol in Q4.20 or rate in Q2.22
=======  ========  =====================================================

Other bits are ignored.


Output word
-----------

Each output stream carries 144-bit words with a valid strobe and no
backpressure.

=======  =========================================================
Bits     Field
=======  =========================================================
23:0     delta change
47:24    gamma change
71:48    vega change
95:72    theta change
119:96   vanna change
130:120  option index
135:131  saturation flags, delta in bit 131, then gamma, vega,
         theta and vanna in bit 135
136      put
137      first option of the walk (option 0)
138      last option of the walk (option 2,047)
139      walk tag
140      not loaded
143:141  zero
=======  =========================================================

Each change is add(new, f, -prior, f, f) in the Greek's own format. Its flag is
set when the Greek or the change saturated.


Operation
---------

Frame
~~~~~

A free-running 2-bit counter, cleared by the core reset, divides time into
4-cycle frames. Every bank slot, every issue slot of the function pipeline and
every walk start is tied to it.

Spot ticks
~~~~~~~~~~

A tick is registered at the port, and a spot tick is then decoded into a
pending-spot register, which a later spot tick overwrites. The function
pipeline takes the pending spot in slot 0 of a frame and returns ln S and 1/S
`FUNC_SPOT_LATENCY` cycles later. S, ln S and 1/S are then the current spot
terms. The first spot terms after a core reset set the spot-valid bit.

Walks
~~~~~

A walk request is raised by new spot terms and by every finished refresh or
load write-back. A walk starts at a frame boundary when a request is pending,
walk enable is set, spot-valid is set, and either no walk runs or the running
walk started 1,024 cycles earlier. The request is then cleared. Requests that
arrive during a walk are merged into one, so the next walk uses the latest terms.
Clearing walk enable stops no running walk and only holds off the next start. A
walk can still start up to 4 `clk_core` cycles after the CTRL write that clears
it completes, because walk enable crosses through a two-flop synchroniser and
the start decision is registered.

At every walk start the walk tag toggles and the current spot terms are sent to
the tiles' spot bank of the new tag over two register stages, so every option of
a walk sees exactly one spot.

The walk has 256 steps of one frame each. In step k the sequencer reads record
k of every record bank and hands it to its tile, so tile t evaluates option
256 t + k. Even tiles read in slot 0 and odd tiles in slot 2.

Stream s carries the words of tiles 2s and 2s + 1. If the first word of a walk
leaves at cycle T0, the word of option 256 t + k leaves at T0 + 4k + 2 (t mod 2)
on stream floor(t / 2). A record whose loaded flag is clear produces no word and
writes no prior, but keeps its slot. Options 0 and 2,047 always produce a word so
that the first and last flags are seen. For an option that is not loaded, the
word has zero changes, zero saturation flags, the not-loaded flag set, and its
put flag taken from the record.

For a loaded option, the new Greeks are written to the prior bank as the word
leaves.

Vol and rate ticks
~~~~~~~~~~~~~~~~~~

A vol or rate tick updates one option through the refresh queue, which has
`REFRESH_DEPTH` (48) entries. Under the feed contract of doc/interface.rst an
ideal queue needs 33 entries at most: two banks held at their limit with 16
entries each, and one more from a third bank. The total backlog only grows in a
frame in which an issue slot goes unused, and that needs every queued entry to
sit in at most two banks. `model/queue_bound.py` drives such a queue with
adversarial patterns that keep to the contract and reports the largest
occupancy. In the RTL an entry stays queued until the function pipeline takes
it, up to four frames after its bank read, and the same 48 patterns replayed
into the RTL (run queue_replay of tb/run.sh) fill 38 entries at most. We keep
ten entries of margin above that. An entry holds the option index, a vol, a rate
and two flags that say which of them the ticks replaced. A tick for an option already
queued (and not yet issued) updates that entry, so the latest tick wins. A tick
that finds the queue full, with no entry for its option, is dropped, counted and
sets the sticky overflow bit.

A queued entry is issued when no earlier refresh of its option is in flight. The
refresh reads the record, replaces vol or rate as the entry says, computes the
derived terms in the function pipeline and writes the whole record back. The
record read and write each use the bank's own slot. Each bank holds the record
read for a refresh and the record to be written back in its own registers, so
the pipeline can serve any bank in any of its refresh issue slots. The function
pipeline takes refreshes in slots 1 to 3, and in slot 0 when no spot waits.

A refresh is granted in the cycle before the pipeline takes it. The grant for
slot 0 is made only when no spot will be pending there, and that decision
already counts a spot tick that is still in the port register, so a grant is
never withdrawn once made. The issue logic and the refresh queue can therefore decide
every read buffer load and every queue entry write a cycle ahead, which the
clock gates in front of those registers need (see Clocking).

Each bank picks one ready entry per frame, round robin over the entries'
positions in the queue, and reads its record into the bank's read buffer. The
grant goes first to banks whose next record lands soonest, so that few landings
find their buffer still full, but a record that has waited four cycles in its
buffer goes ahead of every other, round robin over the banks. A landing that
finds the buffer full is refused, and the bank reads the same entry again in its
next frame.

While the feed keeps to its contract, a vol or rate tick's write-back lands
within 700 cycles of the tick. We add up the worst case of each step:

=================================================================  ======
Step                                                               Cycles
=================================================================  ======
port register, tick register and decode into the queue             3
hold behind a refresh of the option in flight                      24
wait for the bank's turn                                           4
38 picks ahead of the tick's entry, at most four frames each       608
the entry's own pick, read and landing, refused at most three      18
times
wait in the read buffer for the grant                              16
grant to write-back                                                23
total                                                              696
=================================================================  ======

The bank's pointer passes every position at most once before it reaches the
tick's entry. A new entry takes the lowest free position, so under the contract
tick entries lie in positions 0 to 37, below the largest occupancy above, and
with the load entry (see Loads) at most 38 picks come first. A record waits at
most 16 cycles for its grant: four before it counts as waiting long, then at
most seven other such banks ahead of it, with at most one choice in four given
up to a spot. So its bank's next three landings at most are refused, and a pick
holds its bank for at most four frames. In the replay of the queue bound's
patterns (run queue_replay) the slowest write-back reaches its bank 169 cycles
after its tick.

Loads
~~~~~

A load command goes through the refresh path. The queue keeps one entry for a
load beside its tick entries, so a load needs no free tick entry and no cycle
without a tick. It is never dropped, and it replaces a queued tick entry of the
same option. Its write-back writes the staged record with the derived terms
computed, the loaded flag set and bits 255:242 zero. After that write-back, the option's prior word
is cleared to zero in the prior bank's APB slot.

While the feed keeps to its contract, a load completes within 730 cycles of the
core opening the command. The queue takes the load within four cycles of the
opening, the load then needs at most the 693 cycles of a tick from the queue to
its write-back, the prior clear lands 24 cycles after the write-back, and the
command closes two cycles later.

Clear
~~~~~

A clear command writes every record with all fields zero and loaded clear, one
record of each bank per frame in the APB slot, so it takes 256 frames. When it
starts, the queued tick entries are discarded and the write-backs of refreshes
in flight are cancelled. Vol and rate ticks are ignored until it ends. After a
clear, no record is loaded until it is loaded again.

Bank slots
~~~~~~~~~~

Each SRAM has one read-write port, and each bank uses the 4-cycle frame with a
fixed slot for each use. Odd banks are offset by two cycles.

==========  =============  =============  ===========  ===========
Frame slot  Record bank,   Record bank,   Prior bank,  Prior bank,
            even tile      odd tile       even tile    odd tile
==========  =============  =============  ===========  ===========
0           walk read      refresh write  see below    see below
1           refresh read   APB access
2           refresh write  walk read
3           APB access     refresh read
==========  =============  =============  ===========  ===========

The prior bank of a tile uses walk read, result write-back and APB access slots
placed so that the prior word arrives one cycle before the tile's result, and
the top keeps one holding register per tile.


Latency
-------

=======================================================  ======
Step                                                     Cycles
=======================================================  ======
port register, tick register and decode                  3
wait for the spot issue slot                             0 to 3
log and reciprocal (`FUNC_SPOT_LATENCY`)                 10
walk start                                               1
record read, SRAM to tile                                2
tile, record in to result out (`TILE_LATENCY`)           22
delta register, subtract and saturate                    2
output register                                          1
first option's change after the tick                     41 to 44
=======================================================  ======

The count runs from the `clk_core` edge that samples the tick to the edge that
launches the first word, for a tick that finds the block idle. The spot terms
return in slot 3, the slot in which the walk start is decided, and the walk
starts at the next edge. The requirement is 48 cycles at most.


Resets
------

`rst_core_n` and `presetn` are active low and asserted asynchronously. Each goes
through a reset synchroniser into its domain, and the synchronised reset is
applied synchronously. Each reset must be held low for at least 8 cycles of
`pclk` (80 cycles of `clk_core`).

`rst_core_n` clears the core logic, the refresh queue, pending walks, the walk
tag, spot-valid and the frame counter. The SRAM contents are kept. A core reset
stops a running walk. Words still in the pipeline are not sent, but the prior of
a word due within a few cycles of the reset may already be written, because
the prior write-back comes one cycle before the word leaves. The first walk
after a core reset carries tag 1. CTRL lives in the `pclk` domain and keeps its
value through a core reset. Ticks sampled at the first 8 `clk_core` edges after
`rst_core_n` rises are ignored, and ticks from the tenth edge on are taken (the
ninth may be either, by the synchroniser).

`presetn` clears the APB registers and any open command request. The core always
finishes a command that it has accepted. After `presetn` rises, the APB side
holds off staged-word writes and table commands until the core's command busy
level, seen through a synchroniser, is low.

Each domain sees the other's reset through a synchroniser. A table command while
the core is in reset completes at once with PSLVERR.


Size
----

The size limits count placed cells without buffers and ties, and each level's
limit is a ceiling at twice its estimate:

=====================  ==============  ==============  ==================================
Level                  Estimate        Ceiling         Measured
=====================  ==============  ==============  ==================================
tile                   about 28,000    56,000          27,610 placed after repair (tile-7)
top's own logic        about 92,500    185,000         87,888 counted by sign-off (top-13)
=====================  ==============  ==============  ==================================

The top's estimate was 17,000 before first synthesis. It did not count the
full-rate function pipeline (four evaluators and four multipliers at one
operation per cycle, about 28,000 cells) or the 48-entry refresh queue with its
per-bank buffers (about 30,000), and was corrected to 92,500 after run top-7.
Each outline also has a limit on its area. The tile's is 5,700 um2, its outline
at 58% starting utilization (67.8 x 84.0 um, 5,697 um2 in run tile-7). The top's
is 147,200 um2, four rows of tiles and banks with 12 um channels (382.8 x 384.5 um,
147,160 um2 in run top-13).

Floorplan
---------

Both floorplans are drawn by the scripts in flow/ from the synthesized netlist,
so the sizes below follow the cell area. Figures are from runs tile-3 and top-2
in runs/.

Tile
~~~~

The tile keeps the SRAMs' height of 84 um, so two tiles and their banks stack
in rows of one height. Its width follows from the cell area at 58% utilization:
3,264 um2 of cells / 0.58 / 82.9 um of rows gives 68.3 um, rounded to whole
sites. The plan's 90 um assumed 28,000 cells; the tile synthesized to 25,124.
The record inputs are on the west edge, facing the record bank, the results on
the east edge, and the clock, spot terms, reset and scan on the south edge, with
the clock pin in the middle. The tile routes on M1 to M5. Its grid has M1 and M2
rails and M5 straps.

Top
~~~

The top stands the tiles in four rows of two. Row s (s = 0 to 3 from the south)
holds tiles 2s and 2s + 1 and feeds stream s. From west to east a row has:

==================  ======================================================
Column              Contents
==================  ======================================================
west strip          tick input, function pipeline, refresh queue, issue,
                    sequencer, APB and crossings (sized from their area)
record bank 2s      R0, pins facing the west strip
8 um gap            repeaters for the record inputs
tile 2s             R0
12 um channel       hold buffers for bank 2s + 1's inputs, repeaters
record bank 2s + 1  R0, pins facing the channel
8 um gap            repeaters for the record inputs
tile 2s + 1         R0
8 um gap            repeaters only
east column         prior bank 2s (MY), delta strip of row s with its share
                    of the spot interpolator, prior bank 2s + 1 (R0)
==================  ======================================================

Both tiles stand unmirrored, so that each tile's results leave on its east edge
towards the delta strip. Tile 2s's results cross bank 2s + 1 and tile 2s + 1 on
M6, and tile 2s + 1's only the prior bank. An earlier floorplan mirrored tile
2s + 1 beside its bank in the east, and both tiles' results then met in the
channel between them and crossed tile 2s + 1, where the global route overflowed
(review finding L3).

The record banks' pins face west, towards the logic that writes and reads them:
bank 2s's straight into the west strip, bank 2s + 1's into the channel east of
tile 2s, from where they cross tile 2s and bank 2s on M6. Only each tile's 192
record inputs cross its own bank. With the banks mirrored and their pins facing
the tiles (run top-6), each bank's 256 read and 256 write bits turned back west
over the bank, and bank 2s + 1's crossed bank 2s as well, so about 1,000 wires a
row met on M6 over bank 2s and overflowed in the gaps west of the tiles.

Rows are 84 um high with 12 um channels between them, so the core is
4 x 84 + 3 x 12 = 372 um high plus margins. Placement keeps one empty site on
each side of every top cell, to leave the router room to reach the pins, and
every later stage keeps it when it legalises its buffers. The strips are sized
for the cells with that padding. A strip holds its logic at
the placement density of 60%, with 15% added for scan flops and repair buffers
and 10% for the buffers that timing-driven placement inserts. The spot
interpolator counts with the delta logic, since the placer puts it in the east
column. Global placement starts every cell in its own strip (the delta logic of a
row beside that row's prior banks) instead of from the placer's quadratic start,
which left the loosely connected refresh interpolator between the strips, so that
spreading split it between west and east (runs top-11 and top-12). With 12,447 um2 of padded logic in the west and 3,155 um2 in the east
this gives a west strip of 69.7 um, a delta strip of 35.6 um (including two
8 um gaps for the prior banks' hold buffers) and a die of 381.9 x 384.5 um (run
top-10), 6% wider than the plan's 360 um. The east column is packed from the
south, and the 30 x 30 um keep-out at the north-east corner is a placement and
routing blockage. Placement rows stop at its edge, so
no tap cell falls inside it.

The top routes on M1 to M7 and crosses the tiles on M6 and M7 and the SRAMs on
M5 to M7. M8 and M9 carry the power straps over the whole die. M6 is the only
horizontal layer over the tiles, so its straps stand 21.6 um apart, four pairs to
a row. The supply is fed at bump sites on a 50 um pitch for each rail, each a
16 um pad over one of its rail's M9 straps (signoff/grk_top.bumps.toml, written
by scripts/bump_sources.py).


Clocking
--------

`clk_core` (1.0 GHz) and `pclk` (100 MHz) are asynchronous. Every crossing
between them goes through `grk_sync` or `grk_reset_sync`, or is held data
qualified by a synchronised handshake, and is bounded in the SDC by
set_max_delay -ignore_clock_latency with a false path for hold.

Registers that load once per frame, the spot banks, the function pipeline
stages and the APB registers sit behind `grk_clock_gate` (an ICG cell) with
scan_en on its test enable. A gate in front of registers that take a reset has
the reset ORed into its enable.

At the top the tree builder clocks each gate ahead of its registers by the
depth of the gate's own subtree (review finding L4), so the gates in front of
large or spread-out groups of registers take their enables from registers of
their own beside the gate, loaded a cycle ahead. These are the delta rows'
result, prior and word gates, each bank's line and read buffer gates, and the
index, vol and rate gates of every refresh queue entry. Only the line gate's
enable passes another gate on the way, an OR with reset, because the line
registers reset through it. An assertion beside each of these registers checks
it against the decode that it stands for.

The tile's clock pin is at the middle of its south edge. Inside the tile the
tree runs on M5 from a BUFx12 root, with leaf clusters of at most 20 flops, so
no clock buffer drives more than 24 loads. Its insertion delay is 180 ps at SS
(run tile-5). The top's tree builder takes that delay from the tile's Liberty
view and reaches the eight tile pins earlier than the top's own registers by it.
The SRAM clock pins are taken off the clock net while the tree is built and then
hung on the nearest leaf net of the register tree, since the builder would
otherwise put them on the tiles' early branch.

Scan uses ASAP7's SDFH flops, which have only an inverting output. Each tile
has two chains. The top has seventeen: chain k below 16 runs through a share
of the top's `clk_core` registers and then tile k/2's chain k mod 2, and chain
16 holds the `pclk` registers. Only the reset synchronisers' flops are left out.
Chains are stitched by location after global placement. At the top the walk
takes the flops of one clock gate after another, and the free-running flops as
one more group, so that few shift hops join two branches of the clock tree:
stitched by location alone, neighbours on branches clocked up to 200 ps apart
missed hold by up to 195 ps on 15,142 shift hops (run top-6).
