Runs
====

Each row is one flow run from a clean build folder. Timing is at SS with
ideal clocks and placement parasitics, 5% derates and 30 ps setup
uncertainty. The SRAM has only a typical Liberty view (derated 10%) and the
partition's timing view at the top comes from its placed database, so every
figure here is an estimate. Overflow and DRC counts come with routing.

========== ========== ============ ============ ========== ========== ======== ===== =============
commit     level      stage        WNS func     TNS func   hold WNS   overflow DRC   area (um2)
========== ========== ============ ============ ========== ========== ======== ===== =============
bfccac3    zae_channel placed      +72.5 ps     0          -1.5 ps    not run  n/a   10,488 cells
bfccac3    zae_top    placed       +99.1 ps     0          +14.2 ps   not run  n/a   158,195
========== ========== ============ ============ ========== ========== ======== ===== =============

Records: ``placement.rst``.
