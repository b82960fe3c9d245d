Top pin access and first routing
================================

The top's global route of run r09 stopped in the router's pin access on the
partitions' pins. This run found the cause, wrote the partition views again
and took the top through its clock tree, global route and detailed route
(8 threads).

Pin access
----------

The router stopped at the first partition pin that it could not reach::

   [ERROR DRT-0073] No access point for u_part0/cfg_rdata[31] (foe_part).

A small case with one partition instance on the top's tracks, with one pin
connected at a time, showed which pins fail. Pins inside a row of pins 96 nm
apart (``cfg_rdata[29]``, ``cfg_rdata[30]``) were reached. The pins at the
ends of the two south rows (``cfg_rdata[31]``, ``tap_valid``,
``smp_out[112]``, ``tap_data[159]``) and every lone pin on the north edge
(``smp_in[0]``, ``smp_in[1]``) were not. In a row the holes around the pins
merge, so no obstruction stands beside an inner pin. Beside an end pin, the
obstruction ran 48 nm from the pin's side over its whole length::

   PIN cfg_rdata[31]   LAYER M5 ; RECT 75.408 0 75.432 0.192 ;
   OBS                 LAYER M5 ; RECT 75.480 0.000 88.236 94.770 ;

The technology LEF sets ``USEMINSPACING OBS OFF``, so the router spaces a
wire from an obstruction by the obstruction's drawn width. The obstruction is
the whole layer, and M5's spacing table asks 72 nm at that width. M4 and M6
are obstructed whole over the partition, so the only access to an M5 pin is a
planar wire from the edge, and a wire on the pin breaks the 72 nm rule to the
obstruction beside it. With the hole widened to 60 and 71 nm the pin still
failed, and at 72 and 96 nm all 904 pins of the instance were reached.

The partition's LEF writer now cuts each hole two pitches wider than its pin
on each side (96 nm on M5) and, as before, four pitches longer along the
layer. The trials of run r09 that removed obstructions had not removed any,
because ``odb::dbBox_destroy`` leaves a master's obstructions in place.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Holes one pitch wider than the pin (48 nm)
     - DRT-0073 at ``u_part0/cfg_rdata[31]``
   * - Holes two pitches wider (96 nm), full top
     - 4,461 pins reached, none without an access point
   * - Old holes with ``USEMINSPACING OBS ON`` in the session
     - every pin reached (not used, since it relaxes the rule for every
       obstruction, the weight macros' too)

Views, tree and global route
----------------------------

The partition views were written again from the partition's global-route
database with the new holes (``make abstract-part ABSTRACT_STAGE=5_1_grt``),
since the partition's detailed route was still running, and the top was
built again from its floorplan. Its tree was built with the balancing step
of run r11 as it stood at that time, with BUFx2 chains (r11 settled on BUFx4
afterwards), and took 2,685 hold buffers::

   final |  0 | 2685 |  0 | +0.7% | 12.007 | 0.000 | u_tap_input/part_data[595]$_DFF_P_/D

Pin access then reached every pin, and global route was clean::

   [INFO DRT-0078]   Complete 4461 pins.
   Total   4228796   755460   17.86%   0 /  0 /  0

Repair after global route added 2 buffers and 394 hold buffers, for 26,271
instances in all (the four partitions and two weight macros among them).

Detailed route
--------------

The router (8 threads) ended clean after seven iterations in 71 minutes,
with no antenna violation, so the routing repair of the finish step had
nothing to do::

   iteration   0     1     2    3   4   5   6
   violations  9120  1146  760  11  5   5   0

The finish step then read the partition's views from its routed database
(``make abstract-part``) and merged the partition's GDS into the top's.
Because the top was built on the views from the partition's global route,
its tree was balanced to a partition insertion of 119.7 to 155.0 ps at the
fast corner, against 117.8 to 161.2 ps in the routed partition's view.
A clean ``make signoff`` builds the top on the routed partition's views and
the committed balance step instead, so its figures will differ from this
run's.

GDS merge
---------

The first whole sign-off of the top found a short in LVS::

   fail shorts: 1 shorts: VDD to VSS to cfg_data[10] to cfg_data[13]
     (the database has no metal on M4 at 330.240 168.990 um)

The M4 there belonged to the via cell ``VIA_VIA45_1_2_58_58`` of the top's
power grid. The stream-out names each via cell after its via, and the
partition's GDS has a cell of the same name with a 120 x 96 nm M4 enclosure
where the top's has 104 x 24 nm. The merge put both sets of shapes into one
cell, so every copy of the top's via carried the partition's enclosure too.
The top's GDS is now merged with a copy of the partition's GDS whose own
cells carry the partition's name (``scripts/gds_prefix.py``, 14 cells
renamed). The top's finish step was run again on the same routed database,
and the whole sign-off after it passed LVS.

Sign-off
--------

The whole ``signoff run`` of ``foe_top`` (base, both modes, slow, typical
and fast, with the routed partition's views and GDS) ended in ``SIGNOFF
FAIL`` after 77 minutes, most of them in DRC: 24 checks passed, among them
LVS, routing, IR drop (0.917%), crossings, equivalence, gate-level
simulation and mutants. The misses, each listed in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Hold, SS / TT / FF
     - -2.8 / -1.2 / -4.0 ps, on the scan input of
       ``u_weight_table/g_stage[3].part_q[23]`` (two endpoints at FF)
   * - Setup, SS
     - +5.7 ps (met)
   * - Slew
     - 28 pins over 320 ps at SS (worst ``u_pass_fanout/_568_/Y``, 405 ps),
       13 at FF (worst 327 ps)
   * - Capacitance
     - ``u_pass_fanout/_568_/Y``, 93.7 fF against 92.2 fF
   * - Port buffers
     - ``scan_out[35]`` and ``scan_out[39]`` meet their chain's last flop
   * - Macro views
     - the partition's LEF differs from the one the top was built with
   * - DRC
     - 748 markers of M4.W.3 on the 137 of 684 windows drawn, all inside the
       partitions, 96 nm tall
   * - Levels
     - the top merges a renamed copy of the partition's GDS, which no run of
       the partition judged

Flat timing (``make flat-timing``, both levels' netlists and SPEF in one
session a corner and mode) reads worse than the views:

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
   * - slow, func
     - -66.4 ps (1 endpoint)
     - -16.0 ps (30 endpoints)
   * - typical, func
     - +112.0 ps
     - -2.6 ps (4 endpoints)
   * - fast, func
     - +180.5 ps
     - -4.0 ps (13 endpoints)

The setup miss runs from ``u_part_bus/part_addr[0]`` into
``u_part3/u_regs/addr_q[0]``. One BUFx5 (``place5592``) drives ``addr[0]`` of
three partitions, and its wire to ``u_part3`` adds 291 ps with an 871 ps
slew at the partition's first buffer. The hold misses at the slow corner are
``tap_data`` inputs into ``u_tap_input``. The scan shift simulation through
all 40 chains, the sample bus's two stages on all 1,024 bits, and the clock
report at every corner and mode passed on the routed netlist.

What was not run
----------------

No ECO was run on the routed top, and the top was not built on the routed
partition's views.
