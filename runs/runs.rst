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
=========== =========== ================= =========== ============ =========== ========= ========= ==================

(a) without the repair after global routing. (b) overflowed gcell edges at the
global router's fifteenth extra iteration; the run was stopped in the next.

Records: ``placement.rst`` (first placement of both levels),
``zae_channel_route.rst`` (partition clock tree and routing),
``zae_top_route.rst`` (top clock tree and routing).
