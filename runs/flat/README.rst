Flat timing figures
===================

The files here are written by ``scripts/flat_timing.tcl`` through ``make
flat-timing`` and copied from ``build/flat/`` for run flat-10, with the release 1.4 top: ``*.figures``
hold the slack, clock and boundary figures at each corner (slow, typ and
fast), with the worst setup from the lane queues to the banks
(``crossbar_setup_slack_ns``), and ``*_budgets.tsv`` the delay that each
lane port sees in each of the four placed contexts, measured from that
lane's mean register clock arrival (see *Runs*, section "Flat timing and
lane budgets").

``lane_clocks.tsv`` is written by ``scripts/lane_clock_views.tcl``, also
through ``make flat-timing``. For each lane it gives the register clock
arrival that the top's routing and ECO stages estimate from the lane's view
(clock pin arrival plus the view's insertion delay, on sign-off's slow
parasitics of the top) against flat timing's mean at the slow corner. The
lane budget table that the same target writes is committed as
``constraints/sic_lane_budgets.rst``.
