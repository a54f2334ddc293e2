Runs 04a: clock tree, routing, finishing and sign-off iterations
================================================================

These runs led from the placed design of run 02 to run 04 (S1 below) and on to
the state before run 05. Run 05 then added the macro gap and the scan stitching
fix.

All runs on 8 threads, OR_SEED = 1, from the project root. Slacks are in ns.
"flow" slacks use the flow's own SDC (test_mode and scan_en free), "func" and
"shift" the sign-off modes. Stage times: cts 20 s, global route 10 s, detailed
route with antenna rounds 25 s, final report 40 s, GDS merge 10 s, metal fill
3.5 min (after run F2), layout picture 3 min.

Table
-----

::

    run  stage reached        setup WNS       TNS      hold WNS   overflow  DRC  std area um2  note
    C1   cts (trial)          -               -        -          -         -    -             tree spent 1.35 ns of skew on timing
    C2   cts (trial)          -               -        -          -         -    -             -max_skew 0.15: SRAMs at register time
    C3   cts (trial)          -               -        -          -         -    -             SRAM lead 0.96 ns slow, adopted
    R1   detailed route       -               -        -          0         -    -             DPL-0002, decap-only filler refused 1-site gaps
    R2   final, old RTL       flow +0.186     0        -0.015     0         27   802613        port buffers, Metal4 shorts
    R3   detailed route       -               -        -          0         150  -             new RTL: taps off grid, cut spacing
    R4   global route         flow -1.560     -331.1   +0.100     0         -    -             scan_en port buffer fixed in size
    R5   global route         flow -0.553     -100.2   +0.100     0         -    814366        judged in sign-off modes instead
                              func +0.100              +0.101
                              shift +2.501             +0.101
    R6   final                flow -0.603     -105.7   +0.058     0         27   814377        partial sign-off: timing and layout pass
    F1   fill (first script)  -               -        -          -         -    -             19 min, Metal2/3/5 under 35%
    F2   fill                 -               -        -          -         -    -             3.5 min, every metal 37.7% or more
    S1   full sign-off        func +0.379     0        +0.064     0         2    814377        FAIL: crossings, routing, ir, drc, lvs, record
    R7   final, core straps   func -0.014 gr  -        +0.100     0         27   -             Metal5 straps drawn by script, IR rerun
    F3   fill                 -               -        -          -         -    -             denser Metal2 to Metal4 tiles for the 800 um floor
    S2   full sign-off        func +0.425     0        +0.064     0         1    797547        FAIL: crossings, routing, ir, drc, lvs, record
    R8   detailed route       -               -        -          0         109  -             tap trunks: vias doubled on a strap
    R9   final, tap trunks    func +0.586 gr  -        +0.100     0         27   -             trunks kept 2 um clear of every strap
    S3   full sign-off        func +0.795     0        +0.059     0         1    813415        FAIL: routing, drc, lvs (one fault), record

C1 to C3: SRAM clock lead
--------------------------
The first tree (cluster size 8, buffer distance 100) gave latencies of 0.83 to
2.18 ns at the slow corner with 1.35 ns of skew, because the tree builder
spends skew on timing unless it is bounded:

    [INFO CTS-0901]  Latency 830.0 - 2181.2 ps, skew 1351.2 ps

With a skew limit of 0.15 ns the registers came within 0.18 ns, but the SRAM
clock pins arrived with them (2.06 ns against a mean of 2.22 ns). The lead is
now asked for as a clock latency of -1.0 ns on the 42 SRAM clock pins before
the tree, which the tree builder turns into real delay and then removes:


The SRAMs cannot be reached much earlier than 2 ns from the north window, so
the registers move later instead. Figures of the final tree (make clock-report):

    clock     corner insertion     skew sram_min sram_max     lead port_off  port_regs
    clk       slow      3.537    0.095    2.515    2.567    0.971    0.045        236
    clk       fast      1.540    0.067    1.092    1.122    0.418    0.023        236
    ring_clk  slow      1.556    0.024        -        -        -    0.011         82
    ring_clk  fast      0.688    0.019        -        -        -    0.011         82

The lead is 0.97 ns at the slow corner against the latest SRAM pin. Port
registers lie within 45 ps of the mean, well inside 500 ps.

R1: decap
---------
filler_placement with decap cells alone stopped on a one-site gap:

    [ERROR DPL-0002] Could not fill gap of 1 sites (0.48x3.78 um) at (1746.72, 234.36) um

The same call now takes the fill cells after the decap cells. Decap covers
96.0% of the free row area (FLW-0950), and the fill step after routing finds
nothing left to fill.

R2: first routed run
--------------------
Global route had no overflow (last pass 20 tracks over, then 0) and met
setup by 0.147 ns with the flow's SDC. Detailed routing converged in six
passes; antenna repair put 132 jumpers on 114 nets. A partial sign-off
(timing and layout) then failed on two items:

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[14], scan_in[9]
    fail hold/func/fast_1p32V_m40C: -0.013957 ns, scan_in[14] to u_path.u_ps_mem_0.wr_data_q[22]$_DFF_P_/SCD

The scan inputs reach their first flop straight from the port, because the
chains are stitched after the ports were buffered. The clock-tree hook now
gives each unbuffered input a buffer and keeps it from repair (FLW-0962).

The router also reports 27 shorts between VDD and VSS on Metal4, all on the
middle line at y = 771.12 um from x = 1701 to 1890 um:

    violation type: Short  srcs: net:VDD net:VSS  bbox = (1701.3400, 771.1200) - (1702.1650, 771.1200) on Layer Metal4

The reference accumulator (2P, MX) and the limit macro (1P, R0) are placed
back to back with no gap, and their Metal4 supply columns (VDD! of one, VSS!
of the other) touch at the shared edge. The accumulator columns do not show
this because their mirrored macros meet VDD to VDD. This is a floorplan fault:
the two east macros need a gap of at least two rows on the middle line. It is
not fixed here.

R3: taps off the manufacturing grid
-----------------------------------
A new RTL changed the die to 3039.36 um, and the taps at shares of the width
fell off the 5 nm grid (113 Off Grid markers on TopMetal1 and TopVia1). Two taps
that stepped aside onto their own strap put a second via next to the strap's
via (10 Cut Spacing markers). The tap centres now sit on a 10 nm grid, and a
tap within reach of a strap of its own net lands on it and shares its via.
Afterwards only the 27 shorts of R2 remain.

R4 and R5: port buffers and the judge
-------------------------------------
Keeping every input's buffer from repair froze the scan_en buffer at its
placed size, with the whole scan_en tree behind it (setup -1.56 ns at global
route). Only unbuffered inputs get a new buffer now. The flow's SDC still
misses by 0.55 ns, on a path that sign-off never times:

    The worst path runs from test_mode to u_ring.stage[5][5]$_DFF_PP0_/RESET_B, with slack -0.551.

test_mode is launched at the mean register arrival (3.5 ns behind the late
tree) plus its 4.3 ns budget, and must reach the ring node within the 8.695 ns
crossing bound. Both sign-off modes hold test_mode constant. The global-route
judge now times the sign-off modes (func +0.100, shift +2.501, hold +0.101)
and stops the run below -0.1 ns; the flow's figures are printed beside them.

R6: final views
---------------
    final report (flow SDC, both corners): setup -0.603 (test_mode path), hold +0.058
    cells 48,833 standard cells, 814,377 um2; macros 1,735,780 um2; 57.5% utilization
    Detailed route: 27 violations, all the Metal4 shorts of R2
    Antenna: 0 net and 0 pin violations after repair

A partial sign-off on the final DEF (build/flow/signoff-layout) passed
placement, antenna, slack (39 items, both modes and corners), electrical,
grid, macros, clocks, constrained and sdc.

F1 and F2: density fill
-----------------------
The first fill script flattened the SRAM contents on every layer and took 19
minutes, and it left Metal2 at 31.6%, Metal3 at 33.6% and Metal5 at 34.0%.
The second one reads the macros once per kind for the figures, keeps Metal1 to
Metal4 fill off the macros, and fills in two tile sizes:

    fill Activ     drawn  36.9%  fill   0.0%  total  36.9%
    fill GatPoly   drawn  24.2%  fill   0.0%  total  24.2%
    fill Metal1    drawn  37.4%  fill   2.7%  total  40.1%
    fill Metal2    drawn  17.3%  fill  20.5%  total  37.7%
    fill Metal3    drawn  20.4%  fill  19.3%  total  39.7%
    fill Metal4    drawn  20.4%  fill  23.3%  total  43.7%
    fill Metal5    drawn   8.4%  fill  32.4%  total  40.8%
    fill TopMetal1 drawn   9.3%  fill  20.8%  total  30.1%
    fill TopMetal2 drawn   0.0%  fill  45.0%  total  45.0%

TopMetal2 fill is 4.9 x 10 um on datatype 22 and stays out of the 30.24 um
bands along the north and south edges. The routed GDS has its pins on
datatype 2 with labels on 25, and nothing on datatype 16, so no pin shape is
copied to 20.

S1: first full sign-off (build/signoff-full, 32 minutes)
--------------------------------------------------------
24 checks passed. Slack at sign-off, extracted, both modes:

    mode   corner  setup    hold
    func   slow    +0.379   +0.168
    func   fast    +3.462   +0.064
    shift  slow    +2.539   +0.177
    shift  fast    +6.381   +0.064

Clock latency 3.44 ns, skew 0.246 ns, port skew 0.112 ns, clock slew 53 ps,
power 96.1 mW over the last frame of the workload (517,634 to 526,653 ns),
of which 37.0 mW in the macros and 14.7 mW in the clock. The failures:

    fail synchroniser/u_ring.req$*: ... stage 1 of 2 (u_ring.u_core_sync.stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_out[15], u_ring.u_core_sync.sync_out
    fail drop/VDD: 2.263 % (at most 1.6), 27.2 mV at clkbuf_8_7_0_clk (2105.04, 1145.85)
    fail drop/VSS: 1.7567 % (at most 1.6), 21.1 mV at clkbuf_21_15__f_clk (2145.57, 619.707)
    fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (1530.96, 1264.41)] with VSS [ANTENNA_1/VSS (1530.96, 1264.41)]   (lvs)
    fail shorts: 1 shorts: VDD to VSS on Metal4 at 1701.753 774.900 um                                         (routing)
    fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (2000.00, 800.00)
    fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1692.82, 774.90)
    error run: runs/signoff.csv has no row for axt_analyzer: run once with --record, and commit it

Diagnosis:

- The LVS and routing shorts and NW.b1 are one fault, the abutting east
  macros of R2 (the limit macro's top edge is the reference accumulator's
  bottom edge at y = 774.90 um). A trial with the limit macro 7.56 um (two
  rows) lower routed with 0 violations in the router's own check
  (build/flow/try/gap). The floorplan script is not changed here.
- Scan chain 15 ends on the first stage of u_ring.u_core_sync. Its D input is
  driven through rebuffer cells from _510_, a gate with two inputs, where the
  stitching stops looking for foreign data. The stitching script is not
  changed here.
- IR drop: the ten taps feed the Metal5 ring, and the thin Metal5 ring sides
  carried the current along the edges to the TopMetal1 straps. Metal5 core
  straps now spread it across the core (R7).
- M2Fil.h: the window over the east macros had 24.4% of Metal2 with 4.8 um
  tiles. The tiles are now 5.0 um with 0.6 um spacing and 0.45 um from wires (F3).
- record needs a first run with --record and its row committed in runs/.

R7: Metal5 core straps
----------------------
pdngen still refuses Metal5 straps over the rows, so flow/core_straps.tcl
draws them after the grid: 1.6 um wide, one per net every eight rows, in the
middle of a row so that they clear the 1.26 um Metal5 pads of the rail via
stacks by 0.46 um, stopped 3 um short of the macros, and joined to every
TopMetal1 strap of their net by the rail stacks' own via:

    [INFO FLW-0936] core straps: 240 Metal5 straps with 2329 vias to TopMetal1

The first try took the 5 um ring via by mistake and left 4,658 TopMetal1
Min Width markers in the router's check. With the 2.2 um via, the router
leaves only the 27 shorts of R2. Global route in the func mode came out at
-0.014 ns (hold +0.100), within the judge's floor.

S2: Metal5 straps
-----------------
The straps took the drop only from 2.263% to 2.143% (VDD) and from 1.757% to
1.654% (VSS). Metal2 density passed with the denser tiles. The drop map from
VDD.voltage.csv showed where the rest was lost: cells next to the taps
already sat 17 to 21 mV low, and the middle of the core only 4 to 8 mV lower
again. So most of the drop was in the way in, through each tap's 10-cut via
onto the 5 um Metal5 ring side and along that side to the straps.

    drop of the worst pin in each 250 um square, mV, north at the top
    21.1   -     -     -     -     -    17.5   -     -    16.9  16.9  17.3  17.4
    21.9  22.1  22.1  23.0  23.1  23.1  24.8  25.3  25.1  24.9  23.9  20.3  19.9
    ...
    23.9  23.8   -     -    21.3   -    22.4  22.5  22.5  22.7  22.7  22.7  22.7

S2 also lost M2Fil.h (fixed by F3) and kept the macro faults and the scan
chain end of S1. Slack: func slow setup +0.425, func fast hold +0.064.

R8 and R9: tap trunks
---------------------
Each tap now stands on a 6 um TopMetal1 trunk of its net that runs from its
edge to 2 um short of the core middle, and the Metal5 straps meet a trunk
with three vias. The first try let a trunk overlap a pdngen strap of its own
net, so two vias landed on one crossing (50 Cut Spacing and 30 Cut Short
markers on TopVia1). Trunks now keep 2 um from every TopMetal1 strap; taps
moved by at most 2 um (0.099 to 0.502 of the width, check_floorplan passes).

S3: full sign-off on the trunked grid (build/signoff-full, 22 minutes)
---------------------------------------------------------------------
26 checks passed, including ir and crossings. Chain 15 no longer ends on the
synchronizer after the new placement, but the stitching fault of S1 remains
and can come back with any placement.

    mode   corner  setup    hold
    func   slow    +0.795   +0.141
    func   fast    +3.357   +0.059
    shift  slow    +2.157   +0.287
    shift  fast    +6.292   +0.059

    ir           VDD 14.34 mV (1.195%), VSS 13.68 mV (1.140%), limit 1.6%
    power        97.2 mW (macros 37.0, clock 16.0, leakage 0.12)
    clocks       latency 3.52 ns, skew 0.199 ns, port skew 0.124 ns, slew 54 ps
    cells        48,225 placed, 813,415 um2, utilization 57.5%

What still fails is the east macro abutment and the missing record row:

    fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (1729.20, 1313.55)] with VSS [ANTENNA_1/VSS (1729.20, 1313.55)]   (lvs)
    fail shorts: 1 shorts: VDD to VSS on Metal4 at 1701.753 774.900 um                                         (routing)
    fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1692.82, 702.43)
    error run: runs/signoff.csv has no row for axt_analyzer: run once with --record, and commit it

The project's own checks (make own-checks) passed on these views: scan
shift, reset unknowns, TopMetal2 spacing, decap 97.0%, spares (225 groups,
farthest flop 107.0 um), outline.

Not done or not checked
-----------------------
- Metal5 straps over the rows: a trial with 1.6 um straps in the middle of
  every eighth row pair stopped pdngen with PDN-0178 and PDN-0179, as before.
  The grid is unchanged.
- No ECO stage was needed for timing in the sign-off modes.
- A rerun on unchanged inputs repeated the global-route slack to five
  digits; no byte comparison of databases was made.
- The clock insertion delay moved between 2.6 and 3.5 ns from one placement
  to the next, with the SRAM lead held at 0.95 to 0.97 ns.
- Fill is not extracted, so its coupling is not in the timing.
