Hold after global route against the extraction, on the final top
=================================================================

Each top needs one post-route ECO round of 46 to 54 minutes, nearly all of
it in the detailed router, and the two tops' rounds take turns on the
router's lock (run r18). The rounds repair hold: on the final top of run r18
the repair after global route had met its 12 ps margin, and the extraction
of the routed top reads -11.78 ps at FF and -20.74 ps at SS. This run
finds where the two views part. It builds nothing and changes no flow file.

The probe
---------

``make hold-probe-top`` (``flow/scripts/hold_probe.tcl``) ran on copies of
the final top's databases from run r18 (``5_1_grt.odb``, ``5_route.odb``,
the ECO round's extraction of ``5_route.odb``) in a build folder of their
own, two threads, at a low priority beside the run's sign-offs
(``make BUILD=... REV=final CORES_top=2 hold-probe-top`` with the
``HOLD_PROBE_*`` variables set):

- ``HOLD_PROBE_MODE=grt`` loads ``5_1_grt.odb`` with its own SDC, routes it
  again as the flow's global route step does (pin access, then
  ``global_route`` with the flow's arguments and layer adjustment) and
  estimates its parasitics from that route. Worst setup +10.10 ps at SS,
  where the step itself ended at +10.21 ps. Worst hold +1.95 ps at SS and
  +2.46 ps at FF, on ``tap_data`` inputs, under the 12 ps that the repair's
  last line reports met: a new global route of the repaired design is not
  the step's own incremental one, and reads up to 10 ps lower on these
  short paths. So the probe is close to the repair's view, not equal to it.
- ``HOLD_PROBE_MODE=routed`` loads ``5_route.odb``, reads the constraints
  again with the tree built and reads the extraction at each corner, as the
  ECO round does. Worst hold -20.74 ps at SS and -11.78 ps at FF, the ECO
  round's own figures.

A first try, not kept in the probe, read the route guides back into the
session (``read_guides``) instead of routing again; its port nets came out
with almost no wire (a load of 2.4 fF on ``tap_data[478]`` against 24.7 fF
after a new route) and its worst hold at FF read -51.6 ps, so the probe routes again.

The worst endpoint
------------------

The worst endpoint at both corners is ``u_tap_input/beat_data_q[406]/D``,
reached from the input ``tap_data[406]`` through one repair buffer
(``wire3697``). Its minimum input delay is 0 from the clock arrival at a
reference register near the registers' mean, so the check compares the
data path with the capture register's lateness against that reference. At
FF:

.. list-table::
   :header-rows: 1

   * - Part of the hold check
     - After global route
     - Extracted
   * - Reference register's clock arrival (early)
     - 382.19 ps
     - 351.54 ps
   * - Capture register's clock arrival (late)
     - 440.64 ps
     - 410.66 ps
   * - Capture less reference
     - 58.45 ps
     - 59.12 ps
   * - Data path, port to D pin
     - 79.19 ps
     - 56.39 ps
   * - Slack (8 ps uncertainty, library hold about 1 ps)
     - +11.68 ps
     - -11.78 ps

The clock side agrees within 0.7 ps, although both arrivals are about
30 ps later in the estimate. The whole gap, 23.5 ps, is in the data path,
and there in its two nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Global route (probe)
     - Detailed route
     - Wire capacitance, estimate / extraction
   * - ``tap_data[406]``
     - 76.4 um (75.2 on M4)
     - 75.0 um (45.4 on M2, 29.2 on M4)
     - 15.21 / 8.96 fF
   * - ``net3696`` (``wire3697`` to the register)
     - 181.8 um (156.8 on M6)
     - 178.9 um (155.5 on M6)
     - 39.13 / 21.73 fF

The routes are as long as the global route said, within 3%; their
capacitance is not. The estimate takes the top's layer setup
(``timing_setup_top.tcl``: 0.200 fF/um on M4 and 0.220 on M6, fitted in run
r12 to the extraction of the top's long bus nets, which read 10 to 25%
over the platform's values), and the extraction gives these two sparse
nets about 0.12 fF/um.

All nets
--------

``scripts/spef_compare.py`` compares the estimate's SPEF at FF, which the
probe writes (``HOLD_PROBE_SPEF_OUT``), with the extraction, net by net
(30,509 nets in both)::

   class     extracted fF    nets    sum est    sum ext  est/ext  median
   clock        0 - 2          252      159.0       79.9    1.990   3.093
   clock        2 - 5          133      662.0      501.5    1.320   1.291
   clock        5 - 10         111      909.0      714.2    1.273   1.213
   clock       10 - 20          24      403.5      328.6    1.228   1.174
   clock       20 - 50           5      141.6      123.4    1.148   1.115
   clock       50 - 1e+09        1       60.6       58.4    1.037   1.037
   signal       0 - 2        22896    11981.8     8236.1    1.455   1.683
   signal       2 - 5         2375     8994.5     7633.8    1.178   1.055
   signal       5 - 10        2433    22300.8    17391.8    1.282   1.193
   signal      10 - 20        1548    23455.8    21518.4    1.090   1.057
   signal      20 - 50         731    18891.6    19301.9    0.979   0.969

With each net's routed length (``HOLD_PROBE_WIRES``), the capacitance per
um of the nets of 20 um and more, 10th, 50th and 90th percentile:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Extraction, fF/um
     - Estimate, fF/um
   * - signal, 20 to 100 um
     - 3,744
     - 0.135, 0.181, 0.222
     - 0.162, 0.196, 0.228
   * - signal, 100 to 200 um
     - 846
     - 0.150, 0.200, 0.237
     - 0.182, 0.201, 0.222
   * - sample bus (``smp``), 20 to 100 um
     - 1,024
     - 0.078, 0.107, 0.172
     - 0.155, 0.156, 0.229
   * - clock, 20 to 100 um
     - 212
     - 0.152, 0.173, 0.189
     - 0.199, 0.216, 0.237

On the top's ordinary signal nets the estimate is right at the median and
narrower than the extraction: it cannot know a net's neighbours, and the
extraction gives a lone wire about 0.6 of a crowded one's capacitance
(10th against 90th percentile). For setup and slew, which the layer fit was made for, that
errs on the safe side. For hold it does not: a lone wire's path is faster
than the estimate, and the worst hold endpoints are just such paths, the
inputs from the west edge across the strip's sparse rows. The sample bus's
nets and the clock's are estimated high throughout.

A lower estimate
----------------

The same probe with the layer capacitance of M2 to M7 at 0.7 of the flow's
setup (``HOLD_PROBE_RC``, a trial file outside the repository) reads worst
hold -50.03 ps at SS and -37.61 ps at FF. Every endpoint that misses hold
on the extraction misses on it too, where the flow's estimate had given
each of them +5.7 to +30.4 ps:

.. list-table::
   :header-rows: 1

   * - Endpoint (``u_tap_input`` unless named), corner
     - Extracted
     - Flow's estimate
     - Estimate at 0.7
   * - ``beat_data_q[406]/D``, SS
     - -20.74 ps
     - +10.54 ps
     - -27.95 ps
   * - ``beat_data_q[426]/D``, SS
     - -12.36 ps
     - +26.55 ps
     - -27.55 ps
   * - ``beat_data_q[433]/D``, SS
     - -3.95 ps
     - +5.73 ps
     - -38.41 ps
   * - ``beat_data_q[475]/D``, SS
     - -2.61 ps
     - +14.66 ps
     - -36.07 ps
   * - ``beat_data_q[435]/D``, SS
     - -1.27 ps
     - +14.12 ps
     - -38.01 ps
   * - ``beat_data_q[466]/D``, SS
     - -1.19 ps
     - +30.43 ps
     - -43.36 ps
   * - ``beat_data_q[406]/D``, FF
     - -11.78 ps
     - +11.68 ps
     - -25.84 ps
   * - ``beat_data_q[639]/D``, FF
     - -4.28 ps
     - +10.68 ps
     - -14.26 ps
   * - ``beat_data_q[367]/D``, FF
     - -2.99 ps
     - +14.47 ps
     - -10.90 ps
   * - ``u_cfg_decoder/stage_sub[1]/SI``, FF
     - -5.64 ps
     - over +12 ps (not among the worst 400)
     - -9.57 ps

It also flags many that the extraction passes: 216 endpoints at SS and
352 at FF read negative on it, of which 30 and 43 are under 12 ps on the
extraction. A hold repair on it would cover the misses at the cost of
extra hold buffers on some hundreds of endpoints (the top has 27,227 cells
and its repair after global route added 615 hold buffers).

What follows
------------

The repair after global route judges hold on the same estimate as setup.
Sign-off practice judges hold on a low-capacitance corner and setup on a
high one, and the estimate here needs that split: a hold repair on a lower
layer capacitance, the setup and slew repair on the present fit. The flow's
global route step has a hook after its repairs and before it writes its
database (``POST_GLOBAL_ROUTE_TCL``), where such a hold repair and its
placement fix-up can run. The scale is open: 0.7, about the extraction's
10th percentile over the estimate's median on the ordinary nets (0.135
against 0.196 fF/um), covers every miss seen here with room; a value
between 0.7 and 1 would add fewer buffers and has not been tried. No flow file was changed
in this run; judging a change needs one top's tree, global and detailed
route (about 70 minutes) and its extraction, and then a whole
``make signoff`` from a clean checkout.
