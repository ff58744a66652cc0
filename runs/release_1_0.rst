Release 1.0
===========

The release run is ``signoff run signoff/doppler_engine.toml -D
flow=build/flow --release`` on route-8's build (the clean build of commit
fe596b1, RTL c5a4050), from a checkout of commit 34c14e0, whose committed
views are route-8's (cef0dee). The build folder was the one that route-8's
``--record`` run read, unchanged since, and nothing else ran on the machine
beside it. It took 48 minutes.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 628 s
   PASS  slack        36 of 36 items passed, 1094 s
   PASS  gatesim      20 of 20 items passed, 1635 s
   PASS  drc          3 of 3 items passed, 1988 s
   PASS  clocks       16 of 16 items passed, 2457 s
   PASS  ir           2 of 2 items passed, 2542 s
   PASS  routing      5 of 5 items passed, 2905 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=17820 wire_length_um=9.292e+05 power_mw=70.35 period_ns=0.941 setup_slack_ns=0.005958 hold_slack_ns=0.005162 timed_endpoints=80044 exceptions=9 excepted_endpoints=5960 ...
   SIGNOFF PASS doppler_engine: 30 passed; not applicable: frozen, antenna, levels, faults

With the release bars every check passes, the outline goals pass, and the
record check finds each of the 19 figures equal to runs/signoff.csv, which
route-8's ``--record`` run wrote. So the figures of the README's table stand
for the release. The three mutant survivors are the listed ones (the source
checks record), and the notes are those of route-8's run.

Release 1.0 is commit c9782a0, the commit that adds this record; the
repository keeps no tags. It changes only documents against 34c14e0, so
its ``make signoff`` builds the same design, flow and views.

Not run for the release: a further whole ``make signoff`` from a new clean
checkout. Route-8 is that run (the clean build and ``make signoff``'s two
steps, side by side as two commands). The RTL, flow, constraints and
sign-off configuration have not changed since fe596b1, and the committed
views are the ones that route-8 built.
