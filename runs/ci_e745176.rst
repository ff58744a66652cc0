ci-e745176: synthesis once under a parallel make
================================================

``.ci/run`` on a clean clone of commit c9782a0 (release 1.0), with an empty
HOME and nothing else running, passed in 1,284 s. Its synthesis log held two
whole yosys runs, interleaved, with the same log hash:

.. code-block:: text

   End of script. Logfile hash: d1d4be7944, time: 455.33s, user: 215.93s, system: 2.79s, MEM: 494.14 MB peak
   End of script. Logfile hash: d1d4be7944, time: 399.23s, user: 198.08s, system: 2.46s, MEM: 493.50 MB peak

The platform's Makefile builds its netlist and its constraints copy
(``1_2_yosys.v`` and ``1_2_yosys.sdc``) by one rule that names both targets
but is no grouped target. Under ``make ci``'s parallel make the second target
ran the same recipe as soon as a job slot freed, here when the bad-floorplan
check ended six minutes in, and the flow waited for that second synthesis.
The project's Makefile now calls the platform's synthesis with ``-j1``
(commit e745176). Nothing else changed, and a build without ``-j`` never ran
it twice, so the release flow is unaffected.

``.ci/run`` on a clean clone of e745176, again alone on the machine:

==========================  ==========  ==========
Step                        c9782a0     e745176
==========================  ==========  ==========
Synthesis, wall             12.8 min    6.7 min
yosys runs                  2           1
Netlist (MD5)               f49face0    f49face0
Floorplan to global place   6.0 min     5.7 min
Whole ``.ci/run``           1,284 s     898 s
==========================  ==========  ==========

The netlist equals the release build's (route-8) byte for byte. Every check of
the CI run passed in both, including the floorplan check's expected failures
on the bad floorplan. The landed CI runs of earlier commits (1,612 s to
1,847 s) ran beside other work and were not split by step.
