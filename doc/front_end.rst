Front-end capture at the south edge
===================================

The front end sends ``ace`` one complex sample in every ``fe_clk`` cycle over
four data lanes. ``fe_clk`` runs at 40.92 MHz (24.438 ns) and is forwarded
with the data, so the lanes are timed against it and never against
``core_clk``. Lane k carries bit k of I, which the rising edge captures,
and then bit k of Q, which the following falling edge captures. Both words
are two's complement. The capture flops stand in the south band right
behind the pins, each lane's pair behind one ``buf_4`` port buffer beside
its pin, the same cell on every lane. At the next rising edge the pair is written into the
sample register as {I[3:0], Q[3:0]} and from there into the sample FIFO,
which the core reads on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``fe_clk``
     - in
     - 1
     - sample clock from the front end, 40.92 MHz
   * - ``fe_data``
     - in
     - 4
     - I[3:0] at the rising edge of ``fe_clk``, Q[3:0] at the falling edge
   * - ``fe_rst_n``
     - in
     - 1
     - reset of the capture logic, active low

``fe_rst_n`` is asserted asynchronously and released through a
synchronizer on ``fe_clk``. Like every reset of the block it must be held
low for at least 200 ns. Samples are taken while ``fe_rst_n`` and
``core_rst_n`` are both high.

Window at the pins
------------------

Every lane must be valid from 2.5 ns before to 2.5 ns after every edge of
``fe_clk``, both measured at the pins of ``ace``. The half period is
12.219 ns, so a lane may change only between 2.5 ns and 9.719 ns after an
edge. For example, the I bits for the rising edge at 0 ns must be stable
from -2.5 ns to 2.5 ns, and the Q bits that follow can appear at any time
after 2.5 ns, as long as they are stable by 9.719 ns, which is 2.5 ns
before the falling edge at 12.219 ns.

The window is the same on both edges and for all four lanes. A front end
that lines its lanes up at the pins needs no per-lane adjustment, because
the block keeps the lanes matched behind the pins (see the budget below).

Capture budget
--------------

The layout was closed to the following budget. The offset of a lane is its
data delay from the pin to the D input of the capture flop, less the
``fe_clk`` insertion from the clock pin to that flop.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - ``fe_clk`` insertion at the capture flops
     - at most 2.0 ns
   * - lane offset
     - within 0.4 ns of every other lane on the same edge
   * - setup uncertainty
     - 0.37 ns in every ``fe_clk`` half period
   * - hold uncertainty
     - 0.05 ns
   * - setup corner
     - ss_100C_1v60 with 5% OCV
   * - hold corner
     - ff_n40C_1v95

The capture table below times both checks at both corners on parasitics
extracted from the routed layout, and its check fails unless every slack
is positive, the insertion is within budget and the offsets agree, at both
corners. A slack is the part of the window that the block does not need.
For example, a setup slack of 1.0 ns on a rising edge means that the I bits
could settle as late as 1.5 ns before that edge and still be captured.

The constraints drive every input from a ``sky130_fd_sc_hd__buf_4``, and
the delays in the table are counted from the input of that driver, on
``fe_clk`` as on the lanes. The driver's own delay is therefore part of both
the data delay and the insertion. At ss_100C_1v60 in run r23 it was
0.03 ns on every lane and 0.06 ns on ``fe_clk``, so it shifts the offsets
of all lanes alike. It also makes the setup slacks about 0.03 ns larger and
the hold slacks about 0.03 ns smaller than a count from the pins themselves
would. The port buffer adds about 0.23 ns of data delay at ss_100C_1v60 on
every lane alike (0.255 to 0.263 ns in r47 against 0.024 to 0.032 ns in r32
without it).

South-edge pins
---------------

The pins of the front end sit together near the middle of the south edge,
with ``fe_clk`` among the data lanes. Positions are the centres of the pins
in um from the west edge of the die. The table comes from the pin order of
the final layout, which lists every edge.

.. include:: pin_order.rst
   :start-after: .. begin south table
   :end-before: .. end south table

Capture table
-------------

Each lane is listed with its I flop (rising edge) and its Q flop (falling
edge). The data delay and the insertion are the late values, and the slacks
are against the window at the pins.

.. include:: capture_table.rst
   :start-after: .. begin ss_100C_1v60 table
   :end-before: .. end ss_100C_1v60 table

.. include:: capture_table.rst
   :start-after: .. begin ff_n40C_1v95 table
   :end-before: .. end ff_n40C_1v95 table

.. include:: capture_table.rst
   :start-after: .. begin result
   :end-before: .. end result
