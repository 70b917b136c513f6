..
   ============================================================================
   runs.rst    Table of layout and sign-off runs
   ============================================================================

==========
Runs
==========

Each row is one run of the flow or of the sign-off command that decided
something. Slack is at SS in ps, hold at FF in ps, and area is the
standard-cell and macro area of the database reached. A dash marks a figure
that the run did not produce. The slack of r04 is from the global route
estimates, and its DRC count is the detailed router's markers. From r06 on,
slack and DRC are the sign-off command's, on the extracted layout and the
kit's deck.

=====  ========  ==================  ========  ========  ======  =========  =====  ===========  ============================
Run    Commit    Stage reached       WNS       TNS       Hold    Overflow   DRC    Area (um2)   Record
=====  ========  ==================  ========  ========  ======  =========  =====  ===========  ============================
r01    afc8cce   synthesis, LANES    \-        \-        \-      \-         \-     8,236        r01_lane_count.rst
                 1, 2 and 3
r02    afc8cce   detailed placement  -1.13     -1.13     \-      \-         \-     8,938        r02_first_placement.rst
r03    5f6bd95   bench, mutants,     \-        \-        \-      \-         \-     \-           r03_function_signoff.rst
                 coverage
r04    eab4975   detailed route      +0.10     0         +8.04   0          0      \-           r04_clock_tree_and_route.rst
r05    4b06e1e   own checks          \-        \-        \-      \-         \-     \-           r05_own_checks.rst
r06    d3f1189   GDS, whole          +5.12     0         +10.83  0          77     8,929        r06_first_full_pass.rst
                 sign-off
r07    1309b4c   GDS, whole          +1.90     0         +9.62   0          0      8,907        r07_second_full_pass.rst
                 sign-off, views
r08    2fa125a   make signoff on a   -0.49     -0.49     +3.47   0          0      8,900        r08_closure_first.rst
                 fresh clone: FAIL
r09    279238d   make signoff on a   +2.48     0         +4.00   0          0      8,892        r09_closure_second.rst
                 fresh clone: PASS
r10    df29e8b   release 1.0: make   +2.48     0         +4.00   0          0      8,892        r10_release.rst
                 signoff on a fresh
                 clone and signoff
                 --release: PASS
r11    a7e536d   gated design,       +0.56     0         +5.16   0          0      8,818        r11_power_gates.rst
                 GDS, whole
                 sign-off: record
                 fails on power
r12    a7e536d   release 1.1: make   +0.56     0         +5.16   0          0      8,818        r12_release.rst,
                 signoff on a fresh                                                             r12_drc_windows.rst
                 clone, signoff
                 --release, DRC
                 seeds
r13    77e2895   release 1.2 ECO     +12.64    0         +5.11   0          0      8,818        r13_eco_development.rst,
                 on r12's database,                                                             r13_analysis.txt
                 whole sign-off:
                 record fails (no
                 row yet)
r14    77e2895   release 1.2: make   +12.64    0         +5.11   0          0      8,818        r14_release.rst,
                 signoff on a fresh                                                             r14_drc_windows.rst
                 clone (1.1 and the
                 ECO), signoff
                 --release, DRC
                 seeds
r15    5fdfb80   release 2.0         +17.92    0         +1.64   0          0      8,877        r15_development.rst,
                 development build,                                                             r15_analysis.txt,
                 whole sign-off:                                                                r15_excerpt.txt
                 record fails (no
                 row yet); three
                 own checks fail
r16    a0c5963   release 2.0         +14.48    0         +8.79   0          0      8,893        r16_development.rst,
                 development build                                                              r16_excerpt.txt
                 of the shipped
                 netlist, whole
                 sign-off: record
                 fails (no row
                 yet); own clock
                 check fails (353.2
                 ps at SS)
r17    806baf0   release 2.0         +17.97    0         +1.12   0          0      8,866        r17_development.rst,
                 development build                                                              r17_excerpt.txt,
                 with the tree                                                                  r17_drc_windows.rst
                 stage fix, whole
                 sign-off: record
                 fails (no row
                 yet); DRC seeds 1
                 to 40
r18    806baf0   release 2.0: make   +17.97    0         +1.12   0          0      8,866        r18_release.rst
                 signoff on a fresh
                 clone, signoff
                 --release
=====  ========  ==================  ========  ========  ======  =========  =====  ===========  ============================
