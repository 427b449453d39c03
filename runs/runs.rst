.. ==========================================================================
.. runs.rst  Table of layout runs
.. ==========================================================================

==============================
Egress cell resequencer: runs
==============================

Every layout run that decided something is listed below, with the stage it
reached. Slack is at the slow corner with ideal clocks and placement parasitics,
hold at the slow corner. Overflow and DRC count are those of global and detailed
routing, which no run has reached yet. Area is the standard-cell area without
macros or taps. Each run has a short record beside this file.

===== ================ =========== ============= ========= ========= ========= ======== ===== ============ ========
Run   Level            SOURCES     Stage         WNS (ps)  TNS (ns)  Hold (ps) Overflow DRC   Area (um2)   Commit
===== ================ =========== ============= ========= ========= ========= ======== ===== ============ ========
01    both             64 and 48   synthesis     -151,     --        --        --       --    3,442 slice, 84ad375,
                                                 -196                                         6,466 top    fcd9116
02a   plane_slice      64          placement     +27.3     0.0       +26.2     --       --    4,130        84ad375
02    plane_slice      48          placement     +13.7     0.0       +26.3     --       --    3,500        94069e8
03a   resequencer      64          placement     -195.1    -269.4    --        --       --    --           before
                                                                                                           fcd9116
03    resequencer      48          placement     -0.0      0.0       --        --       --    8,157        5fcf425
===== ================ =========== ============= ========= ========= ========= ======== ===== ============ ========

Run 04, the mutant checks of both levels, reached no layout stage; its record
gives the caught shares.
