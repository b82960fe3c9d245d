Integration notes
=================

Datong-FOE sits beside the dispersion compensator of the 800G coherent DSP.
It taps the compensator's FFT output, sends a 24-bit frequency word to the
derotator, and carries one of the equalizer's 1,024-bit sample buses through
two register stages. These notes tell you, as the chip integrator, what the
block needs from the chip, what it delivers, and how software brings it up.
The ports, packets and registers are specified in the Interface
specification, and the floorplan, clocking and budgets in the Design
specification.

What the block needs
--------------------

Clock
~~~~~

The block has one clock, ``clk``, at 1.125 GHz (888 ps) in functional mode
and 200 MHz in scan shift. It has no asynchronous input and no other clock.
``clk`` enters at the west end of the top's strip. The port budgets refer to
the clock at this pin, so the chip's tree must deliver ``clk`` here in step
with the clocks of the compensator, the equalizer, the derotator and the
control plane. The block's constraints carry 25 ps of setup and 8 ps of hold
uncertainty.

Reset
~~~~~

``rst_n`` is synchronous to ``clk`` and active low. It comes from the same
control plane as the configuration port and has the same input budget. You
must hold it low for at least the minimum length given in the Interface
specification, section Reset, with ``clk`` running. The block registers it
internally, so the chip adds no synchronizer.

A reset clears the estimator but not the sample bus, which keeps flowing. The
averaging sums and the weight table are not reset. A configuration packet
handshaken in the first cycles after ``rst_n`` falls can be lost, as the
Interface specification states.

Tap
~~~

Connect ``tap_valid``, ``tap_sof`` and ``tap_data[639:0]`` to the
compensator's FFT output, 16 bins a beat in the format of the Interface
specification, section Tap. The tap has no back-pressure. The pins are on the
west edge of the strip.

Sample bus
~~~~~~~~~~

Connect the compensator's side of the bus to ``smp_in[1023:0]`` on the north
edge and the equalizer's side to ``smp_out[1023:0]`` on the south edge. Each
quarter of 256 bits enters above its partition and leaves below it, so the
bus runs straight through the block. ``smp_out`` follows ``smp_in`` two cycles
later, and it keeps doing so through any reset of the block. In scan shift the
sample-bus registers are part of the chains, so the equalizer must not use
``smp_out`` while ``scan_en`` is high.

Packet ports and frequency word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The configuration port (``cfg_valid``, ``cfg_data[63:0]``, ``cfg_ready``) is
on the west edge of the strip. The status port (``sts_valid``,
``sts_data[63:0]``, ``sts_ready``) and the frequency word (``freq_valid``,
``freq_word[23:0]``) are on the south edge at its west end. Both packet ports
use a valid/ready handshake, and ``freq_valid`` is a one-cycle pulse with each
new word. ``freq_word`` holds its value between updates and is 0 after reset.

Port budgets
~~~~~~~~~~~~

The chip must meet the input and output delays of the top's port table in the
Design specification, section Port budgets. The block's timing assumes that
each input is driven by a ``BUFx4`` cell and that each output drives 10 fF.

Scan
~~~~

``scan_en``, ``scan_in[39:0]`` and ``scan_out[39:0]`` are on the south edge,
with each partition's 8 chains below it and the top's 8 chains in the strip.
The block is timed in two modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``scan_en``
   * - ``func``
     - 888 ps
     - 0
   * - ``shift``
     - 5 ns
     - 1

The chip must hold ``scan_en`` at 0 in functional mode. After a scan shift the
state and the weight table are arbitrary, and software must run the bring-up
sequence again from reset.

Power
~~~~~

The block has one core supply, ``VDD``, and ground, ``VSS``. Setup is signed
off at the slow corner (0.63 V, 100 C) and hold at the slow and fast corners.
The top's M8 and M9 mesh carries power only, and the block is fed through it
from the chip's bump array.

.. list-table::
   :header-rows: 1

   * - Item
     - Planned figure
   * - Static drop per rail, from the bumps
     - at most 3%, of which 0.75% in a partition and 2.25% in the top
   * - Bump feed assumed
     - bumps 50 um apart on each rail over the block, each landing on the M9
       straps under a 16 um pad
   * - Macro power
     - 116 mW (16 macros of 6 mW and 2 of 10 mW)
   * - Macro power density
     - about 2.5 W/mm2 over the outline

The drop figures hold only for a bump array at least as dense as the one
assumed. The logic's power adds to the macro power. It is computed from the
activity of the sustained workload run and recorded with the runs.

What the block delivers
-----------------------

The block is delivered in two revisions, ``base`` and ``final``, on one
outline with identical pins and identical macro placement. The final revision
adds the bin-exclusion mask registers in each partition and is otherwise the
same at its ports, so you can exchange one revision for the other without
changing the chip's floorplan or routing. Software reads the revision from the
``ID`` register. A script of the project compares the outlines, pins and
macro placements of the two revisions.

The outline proposed at RTL freeze is 393.768 x 176.170 um, with partitions
of 92.772 x 99.090 um (Design specification, Outline at RTL freeze). The
block is planned at about 102,000 cells and 18 macros. Both figures are
planned figures until the frozen databases give them.

The project's Makefile builds these views for each revision.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the routed block, partitions included
   * - LEF
     - Abstract with the outline, pins, supply pins and routing blockages
   * - Liberty
     - Timing model at each sign-off corner
   * - Netlist
     - Verilog netlist of the routed block
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - Constraints for the ``func`` mode and the ``shift`` mode

The kit has only a typical timing view of the SRAM macros, so the Liberty
view's timing through a macro is an estimate.

Bringing the block up
---------------------

Packets are carried out in the order in which they are accepted, so software
can send a sequence of writes without reading back between them. It must
only respect ``cfg_ready``. Register addresses and fields are in the Interface
specification, sections Top registers and Partition registers.

After power-up or a scan shift:

#. Hold ``rst_n`` low for at least the minimum reset length.
#. Read the top's ``ID`` for the revision and a partition's ``ID`` for
   ``LANES``, which sets the smallest ``k`` (4 with four lanes, 5 with two).
#. Write 0 to ``WT_ADDR``, then write ``WT_DATA`` 1,024 times, eight writes
   for each of the 128 words, to load the whole weight table.
#. In the final revision, write ``MASK0`` to ``MASK15`` of each partition.
#. Write ``AVG`` with ``k`` and ``LOOP`` with the loop gains.
#. Write 1 to ``CTRL.RUN``. The first period that opens after this write gets
   an estimate, and ``freq_valid`` pulses when it ends.

While the block runs, ``ESTIMATES`` counts the updates, and ``STATUS`` with
its counters reports tap errors, flat spectra and bad packets. You can change
``LOOP`` at any time. A write to ``AVG`` waits while writes are held and takes
effect at the next period.

To reload the weight table or the mask:

#. Write 0 to ``CTRL.RUN``.
#. Send a restart packet.
#. Read ``STATUS`` and check that ``HOLD`` is low.
#. Reload the weight table, and the mask in the final revision.
#. Write 1 to ``CTRL.RUN``.

The restart is needed because ``RUN`` is latched at the first beat of each
period. The period that is open when you clear ``RUN``, and one that opened
while an estimate was running, keep a latched ``RUN`` of 1 and would still
run estimates on a half-loaded table. The restart drops them, and the next
period latches ``RUN`` at 0. Note that the restart also returns the loop
filter and ``freq_word`` to 0, so the derotator runs without correction until
the first estimate after the reload.
