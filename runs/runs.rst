Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - trial synthesis (``trial_synthesis.rst``)
     - ``e37bdd1``
     - synthesis
     - not timed
     -
     -
     -
     -
     - 31,100 um2 with macros, 93,989 cells
   * - first placement (``place_01.rst``)
     - between ``63b8369`` and ``2f0ad50``
     - detailed placement
     - -243
     - -25.4
     - not run
     - not routed
     - not run
     - 13,023 um2 of cells, 63.2% on 116 x 464 um
   * - CI placement (``place_02.rst``)
     - ``bd30480``
     - detailed placement
     - 0
     - 0
     - not run
     - not routed
     - not run
     - 13,172 um2 of cells, 52.0% on 128 x 512 um
   * - first full pass (``full_01.rst``)
     - ``5be8a30``
     - GDS and sign-off
     - -53.2 (sign-off, func, SS)
     - -1.72
     - -21.1 ps (sign-off, func, FF)
     - 0
     - 0 in the router, 268 at sign-off (two rules)
     - 14,219 um2 of cells, 54.1% on 128 x 512 um
   * - second full pass (``full_02.rst``)
     - ``5be8a30``
     - GDS, views and sign-off
     - -68.7 (sign-off, func, SS)
     - -1.73
     - -22.4 ps (sign-off, func, FF)
     - 0
     - 0 in the router, none beyond stock at sign-off
     - 14,319 um2 of cells, 52.96% on 129.6 x 518.4 um
   * - third pass, ECO on the second pass's routed database (``full_03.rst``)
     - ``5be8a30``
     - ECO repairs done, detailed route of the changed nets stopped
     - -81.6 (stage's estimate, slow corner)
     - -2.78
     - +8.0 ps (stage's estimate, fast corner)
     - not reported
     - stopped
     - 1,420 cells added to the second pass's
   * - fourth pass, changed RTL (``full_04.rst``)
     - ``61420fd``
     - sign-off, ECO stage skipped
     - -10.3 (sign-off, SS)
     - -0.03
     - -25.1 ps at FF, 151 endpoints (sign-off)
     - 0
     - pass
     - 14,389 um2 of cells, 101,799 cells at synthesis
   * - fourth pass, ECO stage on its routed database (``full_04.rst``)
     - ``61420fd``
     - ECO repairs done, incremental detailed route stopped (DRT-1231, then by hand)
     - +11.8 (stage's figure after repair, slow corner)
     - 0.0
     - +8.0 ps (stage's figure after repair, fast corner), 391 buffers
     - not reported
     - stopped
     - 988 cells added to the fourth pass's
   * - fourth pass, ECO stage with a fresh route, and sign-off (``full_04.rst``)
     - ``61420fd``
     - sign-off after the ECO stage, at commit ``e299f71``
     - +10.4 (sign-off, SS)
     - 0
     - -6.2 ps at FF, 9 endpoints, -1.6 ps at TT (sign-off)
     - 0
     - pass
     - 14,463 um2 of cells, 110,211 cells, 53.18%
   * - trial of the 130.41 x 521.64 um outline (``full_04.rst``, section Outline for the next pass)
     - ``61420fd``
     - global route, at commit ``cf0ce21``
     - +0.8 (after the global route repair, estimates)
     -
     - 2,415 and 265 hold buffers (tree, global route)
     - 0
     - not run
     - 51.1% at global placement
   * - fifth pass, 130.41 x 521.64 um outline (``full_05.rst``)
     - ``61420fd``, with the ``core_idle`` change
     - sign-off after the repair stage, at commit ``b864569``
     - +2.1 (sign-off, SS)
     - 0
     - -5.2 ps at FF, 2 endpoints (sign-off)
     - 0
     - pass
     - 110,278 cells, 52.55%
   * - fifth pass, fix stage (``full_05.rst``, section Fix stage with the wiring held)
     - as above
     - fix stage at commit ``9d023a8``, sign-off groups slack, electrical and clocks
     - +4.2 (sign-off, SS)
     - 0
     - +3.0 ps at FF (sign-off)
     - 0
     - not run
     - 12 nets changed
   * - sixth pass, ``make signoff`` from a clean checkout (``full_06.rst``)
     - as above
     - whole sign-off at commit ``5d72077``, 2 h 27 min 30 s
     - +4.2 (sign-off, SS)
     - 0
     - +3.0 ps at FF (sign-off)
     - 0
     - 1 end-of-line keep-out on M5 in routing, 2 M5.S.2 at sign-off
     - as the fifth pass
   * - seventh pass, fix stage route of the whole block (``full_07.rst``)
     - as above
     - fix stage at commit ``69679d7`` from a clean run's earlier stages at ``bea2f06``; stopped on FLW-0942, reverted
     - +2.1 (fix stage, SS, before the route)
     - 0
     - +3.0 ps at FF (fix stage, before the route)
     - 0
     - 586 router violations left after 64 passes: the M5 end-of-line keep-out (4) and 582 clock-net spacing markers
     - as the fifth pass
   * - seventh pass, whole sign-off with the open list (``full_07.rst``)
     - as above
     - whole sign-off at commits ``dfd50a9``/``8f4fa81``, fix stage onwards (earlier stages from the clean run at ``bea2f06``), 54 min 27 s
     - +4.2 (sign-off, SS)
     - 0
     - +3.0 ps at FF (sign-off)
     - 0
     - SIGNOFF OPEN: only the listed M5 end-of-line keep-out (routing) and M5.S.2 (DRC)
     - as the fifth pass
   * - eighth pass, fourth attempt, fix stage and whole sign-off on the seventh pass's earlier stages (``full_08.rst``)
     - as above
     - fix stage at commit ``f818aea`` (flow files put into the seventh pass's clone), then final stage, views, whole sign-off and own checks, 38 min 28 s
     - +4.2 (sign-off, SS)
     - 0
     - +3.0 ps at FF (sign-off)
     - 0
     - SIGNOFF PASS, no open list: the fix stage's check found the 4 M5 markers, one more route of the two nets left none
     - as the fifth pass
   * - eighth pass, release run, ``make signoff`` from a clean checkout (``full_08.rst``)
     - as above
     - every stage from an empty ``build/`` at commit ``f818aea``, 2 h 34 min 50 s; then sign-off with ``--record`` on that build (27 min 59 s) and with ``--release``
     - +4.2 (sign-off, SS)
     - 0
     - +3.0 ps at FF (sign-off)
     - 0
     - SIGNOFF PASS with ``--record`` (28 checks) and with ``--release`` (29 checks), 0 router violations, 0 DRC markers
     - as the fifth pass
   * - ninth pass, estimator repair, ``make flow-gds flow-abstract views`` from a clean checkout and whole sign-off with ``--record`` (``full_09.rst``)
     - ``184ebc2``
     - every stage from an empty ``build/``, 2 h 32 min 14 s; then sign-off and own checks at ``fd73532`` on that build, 29 min 5 s
     - +30.9 (sign-off, SS)
     - 0
     - +3.0 ps at FF (sign-off)
     - 0
     - SIGNOFF OPEN: only the turnaround goals (108 cycles, one-layer QPSK), 0 router violations, 0 DRC markers
     - 14,593 um2 of cells, 111,598 cells, 52.71%
   * - tenth pass, duo program and RSSI subchannel, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout (``full_10.rst``)
     - ``af89d9c``, fix stage at ``db181c6`` and ``1a6c059``
     - every stage from an empty ``build/`` to the routed database of the repair stage, 2 h 2 min; stopped in the fix stage's route
     - -25.9 (route extraction, SS)
     - 0 (repair stage)
     - -4.6 ps at FF (route extraction)
     - not run
     - not signed off: setup and hold open in ``signoff/pending``
     - synthesis 97,949 cells
   * - eleventh pass, registered word gate strobes and side-branch hold buffers, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout (``full_11.rst``)
     - ``933ae2f``, fix stage at ``7d9b63b`` and ``cb398fa``
     - every stage from an empty ``build/`` to the fix stage, which stopped on one marker of the router's check after three rounds (2 h 53 min) and, in a second call, after six (1 h 33 min)
     - +0.7 (fix stage's route extraction, SS)
     - 0
     - +3.0 ps at FF (fix stage's route extraction)
     - 0 (global route)
     - not signed off, sign-off not run; 0 router violations after the repair stage, 1 marker of the router's check left by the fix stage
     - synthesis 97,894 cells
   * - twelfth pass, estimator order and RSRP buffer, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout, fix stage rounds by hand and a second call from the final stage (``full_12.rst``)
     - ``26960bc``, flow at ``66919c1``
     - every stage and the whole sign-off with own checks; SIGNOFF FAIL (routing and DRC rows added after it)
     - -22.3 (sign-off, SS)
     - -0.72
     - +2.3 ps at FF (sign-off)
     - 0 (global route)
     - 2 markers (M2.S.6, M3.S.6), 15 routing corner spacing markers
     - 14,263 um2 of cells, 106,336 cells, 52.20%
