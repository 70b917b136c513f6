..
   ============================================================================
   r05_own_checks.rst    Own checks on good and on broken inputs
   ============================================================================

=================================
r05 Own checks and their failures
=================================

Each check of the project was run on the design and once on a broken input
in a scratch copy, to show that it fails. No broken input is kept in the
repository. The runs were made on the databases of r02 and r04 and on the RTL
at commits ``5e1cb8f`` and ``4b06e1e``.

1 Results on the design
=======================

The table below gives each check's outcome on the design.

=====================  ===================================================  =========
Check                  Outcome                                              Verdict
=====================  ===================================================  =========
``check_floorplan``    54.01%, ratio 1.5008, macros, pins, layers, chains   pass
``ci_check``           constraints, endpoints, macros, supplies             pass
``vt_mix``             97.9% RVT, 0% SLVT                                   pass
``check-loop``         18 cycles at two and three lanes, 19 at one          pass
``check-scan``         eight chains of 611 and 612 flops shift 708 bits     pass
``check-x``            ``m_axis_tlast`` unknown in 660 of 1,589 cycles      fail
``check-x`` (after     all seven control outputs known after each reset     pass
the fix)
``check-clock``        SS 399.4 ps, 106.6 ps. FF 239.1 ps, 55.8 ps          fail at SS
=====================  ===================================================  =========

The four-state failure was a real fault: ``m_axis_tlast`` had no reset. It is
reset with ``m_axis_tvalid`` since commit ``4b06e1e``. The clock tree miss
stands (r04).

2 Failures on broken inputs
===========================

The lines below are the checks' own output on the broken copies::

    FAIL  orientation/u_wfifo_ram.u_macro: MY (R0, pins west)        (FIFO SRAM turned)
    FAIL  sdc/func: 2 warnings                                       (port name that matches nothing)
    FAIL  endpoints/func: 1 unconstrained endpoints                  (output delay removed)
    FAIL  loop/lanes2: worst 21 cycles                               (scale gap widened)
    FAIL  trace/chain3: 301 flops, 301 inversions, none after 301 flops
    FAIL  shift/chain3: 359 of 708 bits wrong (0 unknown), first at bit 1   (SI pin cut)
    FAIL  s_axis_tready: X or Z in 32190 of 32224 core cycles        (bank reset removed)
    FAIL  tree/SS: 0 buffers and inverters, 3 clock gates, widest net 3663 loads   (no tree)
    FAIL  parasitics/SS: 1 of 671 clock nets without parasitics      (net cut from the SPEF)
    FAIL  picture: build/checks/missing.def cannot be read

The model's self-test failed on one altered entry of the RTL seed table, and
each of its arithmetic tests failed on a model broken at that step.
