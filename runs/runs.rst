Runs
====

Each row is one flow run. Timing is at SS with 5% derates and 30 ps setup
uncertainty, and hold is the worse of SS and FF where both were run. Placed
rows have ideal clocks and placement parasitics; clock tree rows have
placement parasitics; global route rows have global-route parasitics. The SRAM
has only a typical Liberty view (derated 10%), and the top's rows rest on a
partition abstract that is not the routed one, so every figure here is an
estimate. Overflow and DRC counts come with routing.

=========== =========== ================= =========== ============ =========== ========= ========= ==================
commit      level       stage             WNS func    TNS func     hold WNS    overflow  DRC       cells / area
=========== =========== ================= =========== ============ =========== ========= ========= ==================
bfccac3     zae_channel placed            +72.5 ps    0            -1.5 ps     not run   n/a       29,326 (synth)
bfccac3     zae_top     placed            +99.1 ps    0            +14.2 ps    not run   n/a       158,195 um2 die
a70dbe3     zae_channel placed            +123.3 ps   0            -4.0 ps     not run   n/a       25,050
990334c     zae_channel clock tree        +1.6 ps     0            +8.9 ps     not run   n/a       n/a
57c2747     zae_channel global route      -0.8 ps     -0.8 ps      +7.9 ps     0         n/a       30,990 / 4,838 um2
57c2747     zae_channel detailed route    stopped     n/a          n/a         0         11        30,990
bd86db3     zae_channel clock tree        +23.6 ps    0            +10.0 ps    not run   n/a       24,377 (synth)
bd86db3     zae_channel global route      crashed     n/a          n/a         n/a       n/a       n/a
bd86db3     zae_channel global route (a)  -996.3 ps   -30,354 ps   -76.0 ps    0         n/a       n/a
36a8739     zae_channel placed            +147.1 ps   0            -5.4 ps     not run   n/a       24,377 (synth)
36a8739     zae_top     placed            +72.7 ps    0            +14.5 ps    not run   n/a       n/a
83c2c24     zae_top     clock tree        -34.9 ps    -124 ps      +7.1 ps     not run   n/a       32,305 / 5,101 um2
83c2c24     zae_top     global route      stopped     n/a          n/a         open      n/a       n/a
6c63941     zae_channel global route      +0.4 ps     0            +9.7 ps     0         n/a       34,296 instances
e3d2cec     zae_top     clock tree        -23.1 ps    -65 ps       +8.1 ps     not run   n/a       32,724
e3d2cec     zae_top     global route      stopped     n/a          n/a         40 (b)    n/a       n/a      
5efccd2+    zae_channel clock tree        +1.8 ps     0            +9.6 ps     not run   n/a       n/a
5efccd2+    zae_channel global route      +1.4 ps     0            +2.6 ps     0         n/a       n/a
5efccd2+    zae_channel sign-off          -38.6 ps    -144 ps      +6.2 ps     0         0         25,174 (synth)
5efccd2+    zae_top     clock tree        -35.6 ps    -118 ps      +6.3 ps     not run   n/a       n/a
5efccd2+    zae_top     global route      -127.3 ps   -2,646 ps    -51.1 ps    4,903     n/a       35,395 nets
5efccd2+    zae_top     sign-off          -186.7 ps   -5,055 ps    -63.7 ps    4,903     17,121    20,795 (synth)
0dd0a58     zae_top     whole sign-off    -186.7 ps   -4,827 ps    -63.7 ps    4,903     43,178    20,795 (synth)
60ccf17     zae_top     clock tree        -29.3 ps    -89 ps       +5.6 ps     not run   n/a       n/a
60ccf17     zae_top     global route      -197.0 ps   -818 ps      +8.8 ps     0         n/a       2,206 hold buffers
4f60fc8     zae_top     clock tree        +11.9 ps    0            +8.1 ps     not run   n/a       21,116 (synth)
60ccf17+    zae_top     detailed route    stopped     n/a          n/a         0         n/a       n/a
9a89f6c (c) zae_top     clock tree        -17.4 ps    -66 ps       +6.2 ps     not run   n/a       10,666 hold buffers
9a89f6c (c) zae_top     global route      -176.8 ps   -6,135 ps    -18.7 ps    0         n/a       1,318 hold buffers
9a89f6c (c) zae_top     detailed route    not run     n/a          n/a         0         38,780    second pass 16,196
bc39790     zae_top     clock tree        -29.6 ps    -90 ps       +5.6 ps     not run   n/a       7,296 hold buffers
bc39790     zae_top     global route      -167.7 ps   -389 ps      -18.7 ps    0         n/a       77 hold buffers
9d0db13     zae_channel clock tree        +67.6 ps    0            +9.8 ps     not run   n/a       n/a
9d0db13     zae_channel global route      +40.1 ps    0            +8.0 ps     0         n/a       36,134 instances
162d6e9     zae_channel placed            +125.6 ps   0            -8.5 ps     not run   n/a       25,342 (synth)
162d6e9     zae_channel clock tree        +41.0 ps    0            +9.8 ps     not run   n/a       n/a
162d6e9     zae_channel global route      +21.2 ps    0            -1.5 ps     0         n/a       40,155 instances
4f60fc8     zae_channel global route      +41.7 ps    0            +5.1 ps     0         n/a       36,839 instances
4f60fc8     zae_channel detailed route    n/a         n/a          n/a         0         0         251,012 um wire
4f60fc8     zae_channel final             +9.3 ps     0            +0.6 ps     0         0         32,860 / 5,314 um2
878ab2f     zae_top     placed            +63.5 ps    0            +13.4 ps    not run   n/a       21,414 (synth)
878ab2f     zae_top     clock tree        +10.7 ps    0            +7.2 ps     not run   n/a       7,906 hold buffers
878ab2f     zae_top     global route      +1.2 ps     0            -3.8 ps     0         n/a       292 hold buffers
878ab2f     zae_top     detailed route    stopped     n/a          n/a         0         29,372    third pass 8,711
4f60fc8     zae_channel sign-off          +9.3 ps     0            -4.2 ps     0         0         25,338 (synth)
4f60fc8+    zae_channel sign-off (d)      +9.3 ps     0            -1.7 ps     0         n/a       42 threshold swaps
9a07eaa     zae_channel final             +18.6 ps    0            +3.3 ps     0         0         10 clock buffers LVT
9a07eaa     zae_channel sign-off          +18.6 ps    0            +3.3 ps     0         0         SIGNOFF PASS
878ab2f     zae_top     detailed route    stopped     n/a          n/a         0         29,372    second pass at 80%
f307fa4 (e) zae_top     clock tree        +10.1 ps    0            +1.6 ps     not run   n/a       1,066 hold buffers
f307fa4 (e) zae_top     global route      -42.5 ps    -43 ps       +8.5 ps     0         n/a       1,750 hold buffers
f307fa4 (e) zae_top     detailed route    stopped     n/a          n/a         0         28,281    second pass stopped
745b495 (e) zae_top     global route      -34.3 ps    -195 ps      +2.2 ps     0         n/a       1,819 hold buffers
870eda1 (e) zae_top     clock tree        +10.1 ps    0            +6.2 ps     not run   n/a       1,453 hold buffers
870eda1 (e) zae_top     global route      -16.4 ps    -16 ps       +9.1 ps     0         n/a       2,842 hold buffers
870eda1 (e) zae_top     detailed route    not run     n/a          n/a         0         1,850     seven passes, 3 h 21 min
870eda1 (e) zae_top     final             -68.3 ps    -1,612 ps    -49.3 ps    0         1,850     ECO stage skipped
beb5052 (g) zae_top     sign-off groups   -68.3 ps    -1,710 ps    -16.0 ps    0         1,758     188 LVS shorts
7d51c0f (f) zae_top     global route      -146.6 ps   -939 ps      -0.4 ps     0         n/a       603 balance buffers
b43136f (h) zae_top     ECO               +10.0 ps    0            +5.0 ps     n/a       stopped   368 cells changed
dfd7124 (i) zae_top     detailed route    not run     n/a          n/a         0         629       five more passes, 1 h 29 min
dfd7124 (i) zae_top     final             -71.3 ps    -1,704 ps    -48.9 ps    0         629       ECO stage skipped
dfd7124 (j) zae_top     sign-off groups   -71.3 ps    -1,803 ps    -16.0 ps    0         589       96 LVS shorts
dfd7124 (k) zae_top     sign-off drc      n/a         n/a          n/a         0         57        8 judged rules
b0ff9a1 (l) zae_top     ECO               +14.7 ps    0            +5.0 ps     n/a       15,325    376 cells changed
4e00fea (m) zae_top     ECO, hold only    -71.3 ps    -1,712 ps    +5.0 ps     n/a       17        134 cells changed
2db6e49 (n) zae_top     final, swaps      -28.6 ps    -29 ps       -16.1 ps    0         629       swaps on (i)
2db6e49 (n) zae_top     sign-off timing   -28.6 ps    -29 ps       -16.1 ps    0         n/a       96 LVS shorts
8883694 (o) zae_top     detailed route    not run     n/a          n/a         0         104       six more passes, 1 h 4 min
8883694 (o) zae_top     detailed route    not run     n/a          n/a         0         2         six more passes, 1 h 27 min
c879eca (o) zae_top     final             -28.1 ps    -28 ps       -16.1 ps    0         2         8 pin stacks out, swaps
c879eca (p) zae_top     sign-off groups   -28.1 ps    -28 ps       -16.1 ps    0         0         no LVS short
=========== =========== ================= =========== ============ =========== ========= ========= ==================

(a) without the repair after global routing. Rows marked ``5efccd2+`` are
the frozen RTL with the flow of ``19744f8``; their sign-off rows are
sign-off's own figures, and the top's DRC column is the router's count. (b) overflowed gcell edges at the
global router's fifteenth extra iteration; the run was stopped in the next.
The ``0dd0a58`` row is the top's whole sign-off run on the databases of the
``5efccd2+`` rows; its DRC column is sign-off's marker count and its TNS
sign-off's sum over the failing endpoints. The ``60ccf17`` rows are the top
rebuilt with the partition's M5 and used M6 bands as its own obstructions.
The ``4f60fc8`` row is the top at the RTL freeze of that commit (the DRAM
writer's gate enables from its own registers), built through its clock tree on
the partition's routed abstract; every writer gate enable has positive slack at
SS, the worst +242.1 ps. The ``60ccf17+`` row is the rebuilt top's global route
with the grid's M6 to M7 stack vias respaced to 78 nm; its detailed route was
stopped a third of the way through its first pass, on a machine loaded three
times over, so that the cores served the partition and the placement runs.
(c) Run A of the top route record, placed again with the spine's density
cap of ``9a89f6c``, whose tree stage still fed the remote registers from the
root unbalanced between the corners; its DRC column is the router's count
after its first and second passes. The ``bc39790`` rows are the rebuilt top's
placement with the new tree stage (run B4).
The ``9d0db13`` rows are the partition on the RTL of ``32170b4`` with the
flow of that commit (clock gates held among their registers through the tree,
a balance on the global routes, 40 ps setup and 20% slew margins); their
detailed route was stopped when the RTL changed on main.
The ``162d6e9`` rows are the partition on the merged RTL of ``99a8ec9`` with
the flow of that commit; its detailed route was stopped for the clock slew
fix of ``942bcaa``.
The ``4f60fc8`` partition rows are the RTL freeze of that commit (the
partition's sources equal those of ``99a8ec9``) with the flow of ``a2c49a7``.
The ``878ab2f`` rows are the top at the RTL of ``4f60fc8`` with the grid's
M2 to M7 stacks two cuts wide, placed on the partition's placed view and
built from the clock tree on its global-routed view. The placed row is
``make top-timing`` with ideal clocks. The detailed route row gives the
router's count after its first pass and its third, against 33,792 and 10,995
for the ``60ccf17+`` route. It ended in its fourth pass, when the session
that ran it stopped, and has no final database.
Its final row is the stage's own report, whose hold reads the constraints
stored at the global route; its sign-off row is the whole run on that
database. (d) The same database after the final stage's threshold swaps,
judged by ``--only slack,electrical,grid,routing,equiv`` and ``--only ir``
(0.201% of drop), so DRC was not run on it.
The ``9a07eaa`` partition rows are the same routed database with the final
stage of that commit, which also swaps ten clock buffers to LVT, and the
whole sign-off run on it (``--record``, 28 checks passed). The last
``878ab2f`` row is the top's detailed route started again at ten threads; it
was stopped in its second pass, since its 14 passes could not end within the
session.

(e) The top at the RTL of ``4f60fc8`` with its scan chains stitched branch
by branch and the delay cells freed for hold repair, placed on the
partition's placed view and built from the clock tree on its final view.
The ``745b495`` row repeats the global route with the constraints read again
on the route, and the ``870eda1`` rows free only ``HB1xp67`` and ``HB2xp67``.
The detailed route row gives the router's count after its first pass. Its
second pass was stopped at 80% (13,022, against 13,007 for the ``878ab2f``
route at the same point).

The ``870eda1`` detailed route row is the router's count after its seventh
and last pass on run C's global route (seven threads).

(f) The same placement, its clock tree built with a repeater halfway along
each half of the H (not kept), and the clock groups balanced again on the
global routes (``TOP_GRT_BALANCE=1``): the ``clk`` spread through the
hierarchy is 70.6 ps at SS and 120.9 ps at FF, for 148 ps more insertion
delay than run C.

(g) Sign-off run by groups on the ``870eda1`` final database: the layout
group, lvs, the timing group, power, ir and levels. The logic checks,
gatesim and drc were not run on it. Its DRC column is sign-off's recount of
the router's markers.

(h) The ECO stage (``make top-eco``, ``TOP_ECO_WINDOW=0``) on run C's
routed database after its repair was made to run there: the figures are its
own report on estimates after legalisation. Its router's first pass over
the 5,002 touched nets had 7,297 violations at a tenth, and the run was
stopped.

(i) Run C's routed database with the grid's stacks thinned at x = 110 to
180 um and five more router passes (``make top-route-more``, eight threads),
the stacks' vias then rebuilt in place (``flow/top/grid_vias.tcl``), and the
final stage with the ECO skipped.

(j) Sign-off by groups on the final database of (i): the layout group, lvs,
the timing group, power, ir and levels. The logic checks, gatesim and drc
were not run on it. Its DRC column is sign-off's recount of the router's
markers.

(k) Sign-off's drc check alone on the final database of (i), run to its end
(352 windows in 2 h 21 min at four threads, sign-off 1.6d). Its DRC column
counts the markers of the rules that sign-off judges, besides the 8,041
``M4.W.3`` markers of the ``tool:`` row, which ``make sram-pads`` holds to
the SRAM supply pads.

(l) The ECO stage on the final database of (i), with every kept net held as
fixed shapes for the route of the 5,634 touched nets: the timing figures
are its own report on estimates after legalisation, and its DRC column is
the router's count after the first pass, when the run was stopped.

(m) The ECO stage on the same database with the hold repair alone
(``TOP_ECO_REPAIRS=hold``): timing from its own report on estimates after
legalisation, and the router's count after its fifth pass. The stage then
stopped on ten nets that the repair had left without wires, and wrote no
database.

(n) The final stage with the swaps of cells with the same outline
(``scripts/top_vt_swap.tcl``) on the routed database of (i), and sign-off's
timing and lvs groups on its result. The hold column is the worst of SS and
FF.

(o) Two more runs of ``make top-route-more`` over the route of (i), with the
grid's stacks thinned at x = 110 to 230 um (ten threads, then eight), and the
final stage on the second: the 8 stacks within 0.1 um of a port's pin taken
away, then the swaps. The final row's timing is the flow's report after the
swaps, which equals sign-off's.

(p) Sign-off by groups on the final database of (o): the layout group with
routing, lvs, the timing group, power with ir and levels, and drc. Its DRC
column is sign-off's routing check; its drc check is in
``zae_top_route.rst``.

Records: ``placement.rst`` (first placement of both levels),
``zae_channel_route.rst`` (partition clock tree and routing),
``zae_top_route.rst`` (top clock tree and routing).
