r01: first synthesis and the choice of LANES
============================================

The first synthesis of the full RTL (commit of the lane, cipher and builder,
with the top, register port, sequencer and capture units of the same day)
counted cells at each ``LANES`` setting and for each unit on its own. The
flow's synthesis script ran with the slow Liberty, the SRAM views and
``constraints/func.sdc``, registers kept as written. The per-unit counts come
from each unit synthesized alone for area, which leaves out the top's port
multiplexers (about 3,600 cells at ``LANES`` = 2).

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Cell area (um2, macros apart)
     - Macros
     - Estimate in the plan
   * - 1
     - 36,182
     - 8,284
     - 4.1e5
     - 10
     - 55,000
   * - 2
     - 49,949
     - 10,519
     - 5.4e5
     - 12
     - 82,000
   * - 3
     - 63,304
     - 12,686
     - 6.7e5
     - 14
     - 109,000

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Estimate
   * - ``lane`` (each)
     - 11,590
     - 2,180
     - 27,000
   * - ``cipher``
     - 10,629
     - 479
     - 9,000
   * - ``regs``
     - 5,269
     - 3,001
     - 7,000
   * - ``sequencer``
     - 2,039
     - 610
     - 2,500
   * - ``code_builder``
     - 1,778
     - 557
     - 3,000
   * - ``carrier``
     - 1,060
     - 191
     - 2,500
   * - ``result_port``
     - 882
     - 328
     - 500
   * - ``snapshot``
     - 642
     - 196
     - 600
   * - ``sample_fifo``
     - 554
     - 168
     - 600
   * - ``trk_feedthrough``
     - 288
     - 288
     - 600
   * - ``fe_capture``
     - 19
     - 17
     - 400

The lane is the large departure. Its multipliers are radix-4 Booth with
carry-save trees and the twiddle table reduces to about 1,000 cells of
logic, so a lane is 43% of its estimate while holding every function the
plan gives it (two complex multipliers, twiddle ROM, peak list, block
floating point). The rest of the engine is close to its estimates.

``LANES`` = 3 comes nearest the planned 82,000 cells, so the design is set
to three lanes. Even so the count is 23% under the estimate, and the
planned size is corrected to about 63,000 cells and 14 macros. A lane
finishes a hypothesis in 10,474 cycles, and at three lanes the third shares
the spectrum's port 1, which adds at most one stage 10 wait (plan, "Lane
schedule").
