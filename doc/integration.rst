Carnarvon-ACE integration
=========================

Carnarvon-ACE (``ace``) is the E6 authenticated-code acquisition engine of
the timing receiver. It is one flat sky130 block of ``sky130_fd_sc_hd``
cells and 14 SRAM macros of the kit, with its core at 102.3 MHz. The block
has four neighbours. The front end sends samples and their clock to the
south edge, the receiver's time base and the result consumer sit on the
west edge, and the host's register port sits on the east edge. The
tracking engine's 144-bit bus enters on the west edge and leaves on the
east edge through two register stages. The function of every port and
register is given in the interface document.

Clocks
------

The four functional clocks are asynchronous to each other, and the block
assumes no phase relation between any two of them. Their frequencies are
fixed by the function, since ``tag_time`` counts 20 ``core_clk`` ticks a
chip of 5.115 MHz and the front end delivers 8 samples a chip. ``scan_clk`` is
used only in ``test_mode``, where it drives every clock root.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Period (ns)
     - Times these ports
   * - ``core_clk``
     - north, centre
     - 102.3 MHz
     - 9.775
     - ``tag_time``, ``res_valid``, ``res_data``, ``res_ready``
   * - ``fe_clk``
     - south, centre
     - 40.92 MHz
     - 24.438
     - ``fe_data`` on both edges
   * - ``reg_clk``
     - east
     - 50 MHz
     - 20.0
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
   * - ``trk_clk``
     - west
     - 81.84 MHz
     - 12.219
     - ``trk_in``, ``trk_out``
   * - ``scan_clk``
     - north, centre
     - 25 MHz
     - 40.0
     - ``scan_in``, ``scan_out``, and every data port in ``shift``

``fe_clk`` is forwarded by the front end together with ``fe_data``, so the
two must reach the pins as a pair. The time base that drives ``tag_time``
and the consumer of the result port must run on the same ``core_clk`` as
the block. ``core_clk`` must not stop while CTRL.run is set, because the
watchdog counts ``core_clk`` cycles. The samples of a stop would be dropped
and the block completed under its first tag without a flag. With CTRL.run
clear a stop is allowed, and the register port stalls while it lasts,
since a register transfer is performed on ``core_clk``. If ``fe_clk`` stops
during capture, the block is discarded and STATUS.fe_lost is set.

Resets
------

Each reset is active low and asynchronous to every clock. It reaches the
logic that it clears through two-flop synchronizers on that logic's clock.
The ``core_clk`` logic takes all three as levels, so each acts there from
the second ``core_clk`` edge after its pin falls, and the sample register
takes ``fe_rst_n`` in the same way on ``fe_clk``. The ``reg_clk`` side of
the register port (``reg_rst_n`` and ``core_rst_n``) and the ``fe_clk``
side of the sample FIFO (``core_rst_n``) are cleared as soon as the pin
falls and released on their own clock. Each reset must be held low for at
least 200 ns with every clock running, because both the assertion and the
release need clock edges. The one exception is ``fe_clk`` during a core
reset: the ``fe_clk`` side is cleared at once and leaves its reset at the
second ``fe_clk`` edge after the clock runs again, so ``fe_clk`` need not
run during a core reset. The 200 ns cover 8
cycles of ``fe_clk``, the slowest functional clock. The resets may be
asserted alone or together and in any order. At power-up all three are held
low together for at least 200 ns.

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - north, centre
     - 200 ns
     - every core register and key, the capture sample register, the sample FIFO, the block being captured, the search, the result queue and ``res_valid``, both sides of the register handshake and ``reg_ack``
     - ``reg_rdata`` but for a read that the reset ends after its access cycle (interface, Register port), ``res_data``, the feedthrough
   * - ``fe_rst_n``
     - south
     - 200 ns
     - the capture sample register, the sample FIFO, the block being captured (capture of the same half restarts with a new tag)
     - every register, the search of a captured block
   * - ``reg_rst_n``
     - east
     - 200 ns
     - both sides of the register handshake and ``reg_ack``, ending a transfer in progress without an acknowledge
     - every register and key, the search, ``reg_rdata`` but for a read that the reset ends after its access cycle (interface, Register port)

The tracking feedthrough and the capture flops at the ``fe_data`` pins
have no reset. The result port takes the synchronized core reset as a
synchronous clear (review DR32 and DR33), so after ``core_rst_n`` falls the
port goes on at the first two edges, and ``res_valid`` is low from the
fourth edge at the latest.

Test mode and scan
------------------

``test_mode`` and ``scan_en`` are static in each mode. ``test_mode`` selects
``scan_clk`` at each of the four clock roots through a clock multiplexer,
takes every reset from its pin past the synchronizer and holds every SRAM
deselected. ``scan_en`` opens every clock gate and makes every scan flop
take its scan input. ``scan_en`` must be low whenever ``test_mode`` is low.
Because the roots switch through plain multiplexers, ``test_mode`` should
change only while the clocks are stopped or the resets are held low.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Resets
     - Clock at every root
   * - ``func``
     - 0
     - 0
     - as needed
     - its own functional clock
   * - ``shift``
     - 1
     - 1
     - held high
     - ``scan_clk``

The eight chains are stitched in the layout after placement, chain n from
``scan_in[n]`` to ``scan_out[n]``. Each clock root has chains of its own,
so a chain adds no path between clocks. The RTL ties ``scan_out`` to 0,
and in the layout each ``scan_out`` leaves through an AND with
``test_mode``, so the outputs read 0 in ``func``. The lengths below are
those of r11. They follow placement, and the stitching writes each build's
lengths and order to its chain file (``build/ace/scan_chains.txt``, not
committed).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock root
     - Flops a chain
   * - 0 to 4
     - ``core_clk``
     - 2,524 to 2,525
   * - 5
     - ``fe_clk``
     - 167, with one lock-up latch
   * - 6
     - ``reg_clk``
     - 38
   * - 7
     - ``trk_clk``
     - 288 (both feedthrough stages)

Every chain shifts once for each of its flops. Chain 5 holds the
falling-edge capture flops after the rising-edge ones, and its lock-up
latch on the way back to a rising edge keeps the count exact. The tester
drives ``scan_in`` and reads ``scan_out`` within the 16 ns budgets below.
``scripts/scan_shift.sh`` simulates the final netlist with the resets held
high and passes 0s, 1s and alternating bits through each chain in exactly
its length (passed on r21, r23, r47, r54, r55, r62, r81, r95, r112 and r120).

Of the test modes, sign-off times ``shift`` only. A capture cycle (``test_mode``
high, ``scan_en`` low) has no timing mode, and the SRAMs are deselected in
``test_mode``, so they are not tested through the chains.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 1.8 V
nominal. Every standard cell and every SRAM connects to them. The grid has
met1 rails, met4 stripes over every standard-cell region, met5 straps across
the die and a macro grid that joins met5 to the met4 rings of each SRAM.
``VDD`` and ``VSS`` are pins on met5 where the straps meet the west and
east die edges, so the chip feeds the block from both sides. The grid and
the pin positions follow the floorplan script, and the LEF abstract gives
them for each build. Sign-off measured 287.9 mW and at most 0.65% static IR
drop (11.8 mV) from these pins (r120; 286.6 mW and 0.72% on r62's larger die),
with the workload's logic power plus
8 mW on every SRAM.

Port budgets
------------

The block was closed to these budgets. A budget is the part of the clock
period that the neighbour uses outside the block. It counts from the mean
arrival of the clock at the block's registers, except for ``fe_data``,
which counts from the ``fe_clk`` pin. Every input is assumed to be driven
by a ``sky130_fd_sc_hd__buf_4``, and every output carries 10 fF.

.. list-table::
   :header-rows: 1

   * - Port group
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``tag_time``, ``res_ready``
     - west
     - ``core_clk``
     - 4.4 max, 0 min
     -
   * - ``res_valid``, ``res_data``
     - west
     - ``core_clk``
     -
     - 4.4 max, 0 min
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - east
     - ``reg_clk``
     - 9.0 max, 0 min
     -
   * - ``reg_ack``, ``reg_rdata``
     - east
     - ``reg_clk``
     -
     - 9.0 max, 0 min
   * - ``trk_in``
     - west
     - ``trk_clk``
     - 6.1 max, 0 min
     -
   * - ``trk_out``
     - east
     - ``trk_clk``
     -
     - 6.1 max, 0 min
   * - ``fe_data``
     - south
     - ``fe_clk``, rising and falling
     - 9.719 max, 2.5 min
     -
   * - ``scan_in`` (``shift``)
     - north
     - ``scan_clk``
     - 16.0 max, 0 min
     -
   * - ``scan_out`` (``shift``)
     - north
     - ``scan_clk``
     -
     - 16.0 max, 0 min
   * - every other data port (``shift``)
     - as above
     - ``scan_clk``
     - 16.0 max, 0 min
     - 16.0 max, 0 min

The ``fe_data`` delays mean that each word is valid from 2.5 ns before to
2.5 ns after every ``fe_clk`` edge at the pins. ``reg_we``, ``reg_addr``
and ``reg_wdata`` are taken by ``reg_clk`` flops at the edge that takes
``reg_req``, within the same budget, and the host holds them until it
drops ``reg_req`` (interface, Register port). The core side performs the
transfer from that copy, so a transfer that a reset ends, which is never
acknowledged, performs the command that its request carried or none. The reset pins
are bounded to one ``core_clk`` period up to their synchronizers.
``test_mode`` and ``scan_en`` are held constant in each mode and have no
budget.

Tracking feedthrough
--------------------

``trk_in`` passes through two register stages on the rising edge of
``trk_clk`` and leaves as ``trk_out``, 144 bits wide, with no reset and no
enable. ``trk_out`` is therefore ``trk_in`` of exactly two ``trk_clk``
cycles earlier, through every reset of the block. The timing of both
neighbours assumes exactly two stages, so no stage may be added or
removed. Both stages of each bit stand side by side in the middle of the
upper band, 80 um west and east of the core's middle, so that ``trk_in`` and
``trk_out`` each cross half the die (release 1.3). The own check ``scripts/feedthrough_stages.py``
proves the count on the final netlist. It traces each ``trk_out`` bit back
to its own ``trk_in`` bit through exactly two rising-edge flops clocked
from ``trk_clk``, with only buffers and inverter pairs between them, and it
passed on r21, r23, r47, r54, r55, r62, r81, r95, r112 and r120 (288 flops). In ``test_mode`` the stages run on ``scan_clk``
as scan chain 7, so ``trk_out`` carries chain data until two ``trk_clk``
edges after the return to ``func``. After power-up it is unknown for two
``trk_clk`` cycles.

SRAM models
-----------

The block holds 14 of the kit's SRAM macros at ``LANES`` = 3.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Use
   * - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 2
     - ping-pong halves
   * - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 4
     - keystream and code chunks
   * - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 8
     - spectrum, and two banks for each lane

The kit gives these macros a Liberty view at the typical corner only
(``TT_1p8V_25C``). Sign-off times them with that view at every corner and
adds a derate of 10% to their own delays, early and late. Every
SRAM-related figure at ss_100C_1v60 and ff_n40C_1v95, such as the slack of
a path to or from a macro, is therefore an estimate. The macros'
Liberty asks for 0.04 ns of slew on address and mask pins, which no cell
can drive. The block holds every net, those pins included, to 0.5 ns, the
limit that the same Liberty gives the other inputs. The kit's LEFs state no
antenna gate area, so the flow adds it to every SRAM input in its run-time
copy of each LEF, and the antenna check relies on that copy.

Hand-off views
--------------

``make views`` builds the hand-off views into ``build/ace/views``. No view
is committed, and every view is built again from the finished layout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block, merged with the SRAM and cell layouts
   * - LEF
     - abstract of the block
   * - Liberty
     - timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, in the ``func`` mode
   * - Verilog
     - the final netlist, and a second copy with power pins
   * - SPEF
     - one file for each corner, from sign-off's extraction
   * - SDC
     - one stand-alone file for each mode (``func`` and ``shift``)

The SPEF files are those of sign-off's own extraction, so the views are
built after sign-off has run on the same layout.

Pin order
---------

The order of the pins along each edge is listed in the pin order document,
which is generated from the layout. The south edge, with ``fe_clk``,
``fe_data`` and ``fe_rst_n``, is described in the front-end document.

What is not signed off
----------------------

Release 1.6 is not signed off. Its ``make signoff`` on a clean checkout of
commit 1ab7546, run r120, gave SIGNOFF OPEN with 28 checks passed and only
the die-area goal open. The open items stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Measured (r120)
     - Target
   * - Utilization
     - 37.6% of the core less the macros after placement
     - 55%
   * - Die area
     - 6.35 mm2 (3,080.62 x 2,061.76 um)
     - at most 5.41 mm2

On sign-off's extraction the ``core_clk`` tree has 3.876 ns insertion at
the latest register against its 4.0 ns target, and 0.402 ns skew against
0.6 (r120). Each clock gate is copied beside its registers, an H-tree
reaches the branches from a trunk at the north pin, and delay cells balance
the early branches (run records r56 to r62, r81, r95, r104 to r112 and
r113 to r120). The top level should allow for the insertion and skew above
when it times paths into and out of the block.
Sign-off's clocks group passes since the repair stage's last step moves a
slow leaf's driver toward its registers, puts a ``clkbuf_8`` behind a gate
copy whose registers lie far apart, and puts delay cells on the scan
branches of the ``core_clk``, register port's, ``trk_clk``'s and
``fe_clk``'s clock muxes (run records
r50 to r53c and r76 to r80); the slowest clock pin at tt is 142.3 ps, 7.7 ps
inside the limit (r120). The outline is the least that the channel plan allows:
the south tier's gap beside the south pins carries 303 crossings, and at
the 2,820 x 1,880 um core that 55% asks for the channels of the ten
dual-port SRAMs could not carry their wires (plan, "Channel plan"; design
review, DR18).
