Runs
====

Every run that decided something, newest last. Timing is at the slow corner (1.08 V, 125 C) with 5% derates
on cells and nets, from the functional constraints unless the row says otherwise. Before the clock tree the
clocks are ideal and the wires estimated from placement, so hold figures are only a guide. Overflow counts come
from global routing and DRC counts from the router's checker.

====== ========== ============================ ============ ============ =========== ========== ====== ================ ====================================
Run    Commit     Stage reached                WNS core     TNS core     Hold WNS    Overflow   DRC    Std-cell area    Record
                                                (ns)         (ns)         core (ns)                     (um2)
====== ========== ============================ ============ ============ =========== ========== ====== ================ ====================================
P1     (note)     detailed placement, 4 lanes  +0.958       0            -0.662      not run    not    1,087,317        ``p1-four-lanes.rst``
                                                                                                run
S1     (note)     synthesis, 3 lanes           (synthesis)  (synthesis)  (none)      not run    not    754,462          ``p1-four-lanes.rst``
                                                                                                run
B1     8825f6e    testbench, 12 runs           (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``b1-throughput.rst``
P2     8825f6e    detailed placement, 3 lanes  +1.010       0            -0.612      not run    not    903,800          ``p2-three-lanes.rst``
                                                                                                run
B2     38e421b    testbench, 12 runs           (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``p3-bank-sets.rst``
P3     38e421b    detailed placement, 3 lanes  +0.909       0            -0.668      not run    not    1,008,511        ``p3-bank-sets.rst``
                                                                                                run
P4     8b5fc8c    detailed placement, 3 lanes  +0.915       0            -0.614      not run    not    1,024,327        ``p4-review-fixes.rst``
                                                                                                run
B3     fb3658d    testbench, 12 runs           (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``b3-review-tests.rst``
R1     a0974eb    GDS, seal ring and fill      +0.062       0            -0.022      0          0      950,858          ``r1-first-route.rst``
                  (sign-off timing, extracted)
R2     ef9ddbd    GDS, seal ring and fill      +0.031       0            +0.002      0          0      1,072,858        ``r2-routed-current.rst``
                  (sign-off timing, extracted)
E1     6c0d14f    equivalence of the stitched  (proof)      (proof)      (proof)     (proof)    (none) (proof)          ``e1-equivalence.rst``
                  netlist: inconclusive
E2     ac0411b    equivalence of the stitched  (proof)      (proof)      (proof)     (proof)    (none) (proof)          ``e1-equivalence.rst``
                  netlist: equal
W1     ef9ddbd    whole sign-off of R2's GDS:  +0.031       0            +0.002      0          37     1,072,858        ``w1-whole-signoff.rst``
                  25 groups pass, 5 fail
R3     1beb147    GDS, ports timed at the      +0.040       0            +0.060      0          0      1,088,400        ``r3-pin-budgets.rst``
                  pins (sign-off timing)
R4     1ea11b2    GDS (sign-off timing)        -0.034       -0.034       +0.083      0          0      1,079,764        ``r3-pin-budgets.rst``
R5     2f67ab2    GDS with the ECO stage       -0.034       -0.034       +0.083      0          0      1,079,793        ``r3-pin-budgets.rst``
                  (sign-off timing)
R6     ff8b00e    GDS with the ECO stage       +0.055       0            +0.061      0          0      1,077,534        ``r6-final.rst``
                  (sign-off timing)
W2     ff8b00e    whole sign-off of R6's GDS:  +0.055       0            +0.061      0          38     1,077,534        ``r6-final.rst``
                  28 groups pass, drc open
B4     984610a    testbench, 12 runs, and the  (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``b4-mutant-tests.rst``
                  mutant check
X1     ff8b00e    R6's routed layout timed on  +0.055       0            +0.061      0          0      1,077,534        ``t1-transmit-window.rst``
                  both extractions
D1     b46c064    drc group on R6's GDS with   (R6)         (R6)         (R6)        (R6)       0      1,077,534        ``t1-transmit-window.rst``
                  the current fill
P5     (note)     detailed placement, output   (placement)  (placement)  (placement) 0          not    (not read)       ``t1-transmit-window.rst``
                  FIFO at each end of its row                                                   run
T1     (note)     GDS, output registers fixed  -0.424       (not read)   +0.074      0          0      (not read)       ``t1-transmit-window.rst``
                  (sign-off extraction)
T2     (note)     GDS with pad buffers         -0.241       (not read)   +0.062      0          0      (not read)       ``t1-transmit-window.rst``
                  (sign-off extraction)
T3     (note)     GDS with the other loads'    +0.134       0            +0.008      0          0      1,090,286        ``t1-transmit-window.rst``
                  buffers (sign-off timing)
C1     fc9fb01    make signoff, stopped in     -0.002       -0.002       +0.053      0          0      (not read)       ``t1-transmit-window.rst``
                  the fill (sign-off timing)
R7     00d406d    GDS from a clean checkout    +0.017       0            +0.041      0          0      1,085,220        ``w3-w4-clean-signoff.rst``
                  (sign-off timing)
W3     00d406d    whole make signoff of R7:    +0.017       0            +0.041      0          0      1,085,220        ``w3-w4-clean-signoff.rst``
                  27 groups pass, electrical
                  fails
F1     (note)     GDS from R7's placement,     (not read)   (not read)   (not read)  0          0      (not read)       ``w3-w4-clean-signoff.rst``
                  test_mode on one fixed
                  buffer: electrical passes
F2     3e3bc03    GDS from R7's placement,     -0.051       -0.051       +0.043      0          0      (not read)       ``w3-w4-clean-signoff.rst``
                  test_mode tree: electrical
                  passes, slack fails
R8     0e7b4eb    GDS from a clean checkout    +0.040       0            +0.043      0          0      1,096,141        ``w3-w4-clean-signoff.rst``
                  (sign-off timing)
W4     0e7b4eb    whole make signoff of R8:    +0.040       0            +0.043      0          0      1,096,141        ``w3-w4-clean-signoff.rst``
                  SIGNOFF PASS, 28 groups
K1     f6c83e9    clock report of R8 by source (R8)         (R8)         (R8)        (R8)       (R8)   (R8)             ``k1-clock-edges.rst``
                  edge: SPI and shift skew
                  fail
B5     448d373    testbench, 12 runs, with the (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``b5-throughput-patterns.rst``
                  burst and one-coefficient
                  patterns
Q1     (note)     power and IR groups on R8:   (R8)         (R8)         (R8)        (R8)       (R8)   1,096,141        ``q1-traffic-power.rst``
                  traffic, idle and fast
                  corner; current density
N1     adb4f5e    final views from R8's clock  +0.033       0            +0.046      0          0      1,099,543        ``n1-reset-noise.rst``
                  trees, quiet reset and
                  select nets (sign-off slack)
W4a    d5d7a0d    whole make signoff from a    +0.040       0            +0.043      0          0      1,096,141        ``w3-w4-clean-signoff.rst``
                  clean checkout: SIGNOFF
                  PASS, W4 repeated
K2     1fd678e    clock tree stage on R8's     (trees)      (trees)      (trees)     (trees)    (none) (not read)       ``k2-receive-tree.rst``
                  placement, four ways
R9     45e2ad7    final views from R8's        +0.043       0            +0.043      0          0      (not read)       ``k2-receive-tree.rst``
                  placement, new trees
                  (sign-off timing)
R10    e46ae3c    GDS from the floorplan,      +0.041       0            +0.041      0          0      1,092,839        ``k2-receive-tree.rst``
                  quiet nets: clocks group
                  fails on miso's slew
R11    6546a79    final views from the         +0.044       0            +0.043      0          0      (not read)       ``k2-receive-tree.rst``
                  floorplan: slack, clocks
                  and electrical pass
R12    7697790    GDS from a clean checkout    +0.044       0            +0.043      0          0      1,092,051        ``w6-release-1-1.rst``
                  (sign-off timing)
W6     7697790    whole make signoff of R12:   +0.044       0            +0.043      0          0      1,092,051        ``w6-release-1-1.rst``
                  SIGNOFF PASS, 29 groups,
                  26 steps pass
Q2     (note)     power and IR groups on R12   (R12)        (R12)        (R12)       (R12)      (R12)  1,092,051        ``q2-g2-gating-measurement.rst``
                  rebuilt: traffic and idle,
                  by unit and part
G1     c660ca4    load duty of the ungated     (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``q2-g2-gating-measurement.rst``
                  RTL in the workload
G2     26f898e    load duty of the gated RTL   (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``q2-g2-gating-measurement.rst``
                  and its expected power
R13    (note)     GDS of the gated design      +0.041       0            +0.039      0          0      1,139,108        ``r13-r14-gated-layouts.rst``
                  (sign-off timing): clocks
                  fail, 103.38 mW traffic
R14    81aae46    final views from R13's       -0.011       -0.047       +0.057      0          0      1,137,021        ``r13-r14-gated-layouts.rst``
                  placement: clocks pass,
                  transmit setup fails
W9     11b5463    make signoff, stopped at     (trees)      (trees)      (trees)     (trees)    (none) (not read)       ``w12-gated-signoff.rst``
                  the clock tree: far gates
                  0.7 ns late
W10    fdadb7d    whole make signoff, stopped  +0.034       0            +0.036      0          (none) (not read)       ``w12-gated-signoff.rst``
                  in DRC: electrical fails,
                  113.24 mW under traffic
R15    1fa1edb    final views of W11 (W11      -0.078       -0.078       +0.035      0          0      1,102,571        ``w12-gated-signoff.rst``
                  stopped): 93.18 mW traffic,
                  8.07 mW idle, clocks pass
W12    67c334f    whole make signoff of R16:   +0.041       0            +0.035      0          (none) 1,102,569        ``w12-gated-signoff.rst``
                  electrical and coupling
                  fail, stopped in DRC
R17    (note)     clock tree stage of W12's    (trees)      (trees)      (trees)     (trees)    (none) (not read)       ``w12-gated-signoff.rst``
                  placement, branches built
                  by place: core skew 0.507
R18    d475486    final views from W12's       (sign-off    (sign-off    (sign-off   0          0      (not read)       ``w12-gated-signoff.rst``
                  placement: electrical,       slack        slack        slack
                  slack, coupling pass         passes)      passes)      passes)
W13    9da5f86    whole make signoff of R19:   +0.016       0            +0.039      0          0      1,108,889        ``w13-w14-release-1-2.rst``
                  SIGNOFF PASS, 31 steps pass,
                  transmit setup 15 ps
F3     (note)     ECO stage alone on W13's     (R19)        (R19)        (R19)       0          0      (not read)       ``w13-w14-release-1-2.rst``
                  routed layout, branch sized
                  three ways: window 0.017 to
                  0.028 ns, not kept
F4     (note)     from W13's clock tree, north (not read)   (not read)   (not read)  0          0      (not read)       ``w13-w14-release-1-2.rst``
                  edge buffer downsized: 0.028
                  ns hold in the ECO, not kept
R20    8638f23    final views from W13's clock +0.036       0            +0.054      0          0      1,108,987        ``w13-w14-release-1-2.rst``
                  tree, branch levelled again
                  (flow timing, extracted)
W14    8638f23    whole make signoff of R20:   +0.035       0            +0.053      0          0      1,108,987        ``w13-w14-release-1-2.rst``
                  SIGNOFF PASS, 29 groups,
                  31 steps pass
B6     (note)     tests of W14's four mutant   (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``b6-mutant-survivors.rst``
                  survivors, each planted
V1     (note)     ECO on W14's R20, a working  +0.782 (new  0            +0.266 (new 0          LVS:   (not read)       ``release-1-3-trials.rst``
                  patch; sign-off stopped in   logic)                    logic)                 29
                  DRC, LVS failed                                                               shorts
V2     (note)     ECO on W14's R20 from        +0.036       0            +0.054      0          (note) 1,109,125        ``release-1-3-trials.rst``
                  eco/rtl.patch; ECO level's
                  sign-off, electrical failed
V3     (note)     V2 with the fanout buffer    +0.035       0            +0.053      0          (not   (not read)       ``release-1-3-trials.rst``
                  of 48c310f; electrical,                                                       run)
                  frozen, slack pass
W15    840fe40    whole make signoff, both     (not read)   (not read)   (not read)  0          (not   (not read)       ``release-1-3-trials.rst``
                  levels; R20 rebuilt byte                                                      ended)
                  for byte; stopped
V4     (note)     breach ECO on R20 rebuilt    +0.002       0            +0.053      0          0      1,111,458        ``w16-release-1-3.rst``
                  in the working tree; ECO
                  level's sign-off
W16    6e34b31    whole make signoff, both     +0.002 (ECO) 0            +0.053      0          0      1,111,458        ``w16-release-1-3.rst``
                  levels: SIGNOFF PASS twice,  +0.035                                                   (ECO)
                  72 own steps pass, 2 fail    (R20)
V5     (note)     ECO route stage, untouched   (not read)   (not read)   (not read)  (not read) (not   (not read)       ``w17-release-1-3.rst``
                  nets routed first: same DEF                                                   run)
V6     (note)     ECO route stage, untouched   (not read)   (not read)   (not read)  (not read) (not   (not read)       ``w17-release-1-3.rst``
                  or clock nets held: pins                                                      run)
                  without access, stopped
V7     (note)     ECO route stage, wider       (not read)   (not read)   (not read)  (not read) (not   (not read)       ``w17-release-1-3.rst``
                  spacing on the ECO's nets;                                                    run)
                  core skew 0.621 / 0.606 ns
W17    9e233a8    whole make signoff, both     +0.002 (ECO) 0            +0.053      0          0      1,111,458        ``w17-release-1-3.rst``
                  levels: SIGNOFF PASS twice,  +0.035                                                   (ECO)
                  73 own checks pass, 1 miss   (R20)
                  listed
B7     6c836fa    make eco-breach-lanes: the   (not run)    (not run)    (not run)   (not run)  (not   (not run)        ``w17-release-1-3.rst``
                  breach sections at 4 and 5                                                    run)
                  lanes, patched pass, release
                  RTL fails
B8     07a779f    patched resets run with the  (RTL)        (RTL)        (RTL)       (RTL)      (RTL)  (RTL)            ``w18-release-1-4.rst``
                  reset race sweeps: mended
                  flush passes, release flush
                  fails
V8     (note)     ECO of the lanes and the     +0.121       0            +0.054      0          0      (not read)       ``w18-release-1-4.rst``
                  flushes on R20, to the GDS;
                  function groups pass
W18    2f28b47    whole make signoff, both     +0.035 (ECO) 0            +0.053      0          0      1,111,592        ``w18-release-1-4.rst``
                  levels: SIGNOFF PASS twice,  +0.121 (new                                              (ECO)
                  75 own checks pass, 1 miss   logic)
                  listed                       +0.035 (R20)
====== ========== ============================ ============ ============ =========== ========== ====== ================ ====================================

The slack figures of R1 to R6, W1 and W2 are the sign-off command's on the extracted layout, worst over all clocks,
modes and corners; R1's hold miss is transmit output hold at the fast corner, R4's and R5's setup miss is the
transmit output tx_data[11]. Their DRC count is the router's checker, except in W1 and W2, the whole sign-off runs,
which ran the kit's decks and count markers: W1's 37 lie on eight rules and W2's 38 on six, all of them fill
rules (see the records).

F1 and F2 ran the flow from the clock tree stage on R7's placement in the working tree, with the sign-off's
electrical and slack groups alone; F1 sits between commits 00d406d and 3e3bc03 and names no commit. R7, W3,
R8 and W4 are ``make signoff`` runs from a clean checkout; their DRC count is the sign-off's decks'
markers, and their hold figure the worst over all modes and corners, which is a transmit output at the fast
corner.

X1 to C1 time the transmit outputs, whose ports set the worst slack; their hold figure is that of the
transmit outputs at the fast corner, and C1's slack is that of the ECO stage's port report. P5 and T1 to T3
ran the frozen RTL with the flow as it stood between commits d91bf56 and f5debc8, before those changes were
committed.

Q1 ran the sign-off's power and ir groups alone on R8's layout, with the measurement script of commit c86d265 and
the current density check of commit 614796c. It gave the traffic and idle windows as times and names no commit of
its own. Its figures are in its record.

W4a is the whole ``make signoff`` of commit d5d7a0d from a clean checkout, which covers the two commits after
release 1.0. It gave SIGNOFF PASS with all 18 own checks passing and repeated W4's figures exactly (setup
+0.039714 ns, hold +0.042768 ns, 75.8345 mW, IR drop 0.574%, 55,228 cells, die 5,822,569 um2) in about 78
minutes. Its logs are not kept with this repository. K2 ran the clock tree stage alone; its figures are the tree
builder's and are in its record. R9 and R11 stopped at the final views and the sign-off's extraction, without
the GDS. R10 took the GDS, but no decks were run on it.

R12 and W6 are ``make signoff`` of commit 7697790 from a clean checkout, the release run of release 1.1. R12's
final DEF is byte for byte R11's (sha256 e33aaa3106b031f7). W5, a rehearsal of commit ec67f43 from a clean
checkout, was stopped in the sign-off command to take the fixes of the release review (R4-1 to R4-8) and gave
no verdict; it decided nothing and has no row. Two earlier starts of W6 on the same commit were cut off when
the machine stopped, one in the DRC decks and one in the own checks after the sign-off command's SIGNOFF
PASS. Their final DEFs equal R12's and the figures they printed equal W6's; their logs are not kept.

P1 and S1 ran on the RTL as it stood just before its first commit, which differs from commit 87796ed only
in the default of LANES.

W7, W8, W9 and W11 were starts of ``make signoff`` from clean checkouts of commits 0d3b26b, b4b158c,
11b5463 and 1fa1edb that were stopped once their layouts showed a fault, before their sign-off commands
ended; W11's layout is R15, on which the power of release 1.2 was measured. R17 ran the clock tree stage of
the working tree after d475486's parent with every gate's branch built by place; it was stopped there. W10 and W12 were stopped in their DRC decks.

F3 and F4 ran in working trees between commits 9da5f86 and 8638f23, whose ECO and global route stages they
tried, and name no commit; their figures are the ECO stage's on the sign-off's extraction of the routed
layout, and are in their record. W13 and W14 are ``make signoff`` of commits 9da5f86 and 8638f23 from clean checkouts; W14 is the release run
of release 1.2. Their slack figures are the sign-off command's, worst over all clocks, modes and corners, both
set by the transmit outputs. R20 ran the flow from W13's clock tree database onward in a working tree whose
code equals commit 8638f23 (its comments were reworded before the commit), up to the final timing, with no
GDS; its slack figures are the flow's timing on the sign-off's extraction. W14's final DEF is byte for byte
R20's (sha256 5003e3890b4134f7).

B6 ran ``make mutant-tests`` and ``make mutant-tests-fault`` in the working tree of the commit that adds them,
on the RTL of release 1.2; its figures are in its record.

V1 and V2 laid out the ECO of release 1.3 on W14's build of R20 in working trees after commit c2f3695; V1 from
a working patch that states the candidate rule in other words, V2 from ``eco/rtl.patch``. V1's slack figures
are the repair stage's, on the register pins behind the new logic. V2's are the flow's final timing on the
sign-off's extraction, worst over all clocks, set by the transmit outputs as in R20; its area is in its record; its sign-off run was stopped for want of memory in
its DRC decks. V3 repeats V2's ECO with the logic change of commit 48c310f in a working tree; its slack
figures are the sign-off's slack group's, whose worst items are the transmit outputs. W15 is ``make signoff``
of commit 840fe40 from a clean checkout; it was stopped with the session before its sign-off verdicts, and
its record lists the steps that had passed.

V4 laid out the breach ECO on R20 rebuilt in the working tree that became commit c644feb, and ran the ECO
level's whole sign-off on it: every group passed but record, which had no row for the ECO level yet. Its
bench group ran the patched copy before the breach sections joined the testbench. W16 is ``make signoff``
of commit 6e34b31 from a clean checkout, the release run of release 1.3; its final ECO DEF is byte for byte
V4's. Its slack figures are the sign-off command's, worst over all clocks, modes and corners: at the ECO
level the lanes' new pair total sets the setup figure and a transmit output the hold figure.

V5 to V7 ran the ECO's routing stage alone in a working tree after commit 9e233a8, on W17's placed ECO,
and are judged by the other nets' wiring against R20's and, for V7, by the clock report on the sign-off's
extraction of the routed stage; none is kept. W17 is ``make signoff`` of commit 9e233a8 from a clean
checkout, the release run of release 1.3; its figures equal W16's, and its slack figures are the sign-off
command's as in W16.

B7 ran ``make eco-breach-lanes`` in the working tree of commit 6c836fa, which adds it; its figures are in
its record.

B8 ran the patched testbench of commit 07a779f in Verilator in its working tree, on the mended flush and on
the release's; its figures are in its record. V8 laid out the ECO of commit 2f28b47 in the working tree on
R20 as W17 rebuilt it, and timed it by the flow on the sign-off's extraction (core setup at the ECO's lane 1
``mb_pairs[7]``, under which only the transmit outputs lie, at +0.036 ns as in R20; worst hold at a transmit
output at the fast corner); W18's final ECO DEF
is byte for byte V8's. W18 is ``make signoff`` of commit 2f28b47 from a clean checkout, the release run of
release 1.4; its slack figures are the sign-off command's, worst over all clocks, modes and corners.
