Carnarvon-ACE interface
=======================

Carnarvon-ACE is seen from outside through five clocks, three resets, the
front-end capture pins, the register port, the result port with its time
tag, the tracking feedthrough and the scan pins. Every port is a scalar or a
packed vector, and every signal is active high unless its name ends in
``_n``. This page gives what a user of the block or a testbench needs, and
the plan gives how it is built.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge of the die
     - Function
   * - ``core_clk``
     - in
     - 1
     - own
     - north, centre
     - 102.3 MHz main clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north, centre
     - reset of the core logic
   * - ``fe_clk``
     - in
     - 1
     - own
     - south, centre
     - 40.92 MHz forwarded by the front end
   * - ``fe_data``
     - in
     - 4
     - ``fe_clk``, both edges
     - south, centre
     - I on the rising edge, Q on the falling edge
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - south
     - reset of the capture logic
   * - ``tag_time``
     - in
     - 48
     - ``core_clk``
     - west
     - receiver time base
   * - ``res_valid``
     - out
     - 1
     - ``core_clk``
     - west
     - result word valid
   * - ``res_data``
     - out
     - 64
     - ``core_clk``
     - west
     - result word
   * - ``res_ready``
     - in
     - 1
     - ``core_clk``
     - west
     - consumer takes the word
   * - ``reg_clk``
     - in
     - 1
     - own
     - east
     - 50 MHz host clock
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - east
     - reset of the register port
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - east
     - request of the four-phase handshake
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - east
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - ``reg_clk``
     - east
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - east
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - east
     - acknowledge of the handshake
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - east
     - read data, valid while ``reg_ack`` is high after a read
   * - ``trk_clk``
     - in
     - 1
     - own
     - west
     - 81.84 MHz tracking-engine clock
   * - ``trk_in``
     - in
     - 144
     - ``trk_clk``
     - west
     - feedthrough input
   * - ``trk_out``
     - out
     - 144
     - ``trk_clk``
     - east
     - ``trk_in`` delayed by exactly two ``trk_clk`` cycles
   * - ``scan_clk``
     - in
     - 1
     - own
     - north, centre
     - 25 MHz scan shift clock
   * - ``test_mode``
     - in
     - 1
     - static
     - north, centre
     - 0 in use, 1 for scan
   * - ``scan_en``
     - in
     - 1
     - static in a mode
     - north, centre
     - 1 while shifting
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - north, centre
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - north, centre
     - chain outputs, 0 while ``test_mode`` is low

Port timing, each against its own clock. A budget counts from the mean
arrival of that clock at the block's registers (for ``fe_data`` from the
``fe_clk`` pin), and every minimum delay is 0 unless given.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``fe_data``
     - valid from 2.5 ns before to 2.5 ns after every ``fe_clk`` edge, at the pins
   * - ``res_*``, ``tag_time``
     - 4.4 ns input and output delay
   * - ``reg_*``
     - 9 ns input and output delay
   * - ``trk_in``, ``trk_out``
     - 6.1 ns input and output delay
   * - ``scan_in``, ``scan_out``
     - 16 ns input and output delay (40% of the ``scan_clk`` period)
   * - every other data port, in ``shift``
     - 16 ns input and output delay against ``scan_clk``

Front-end capture
-----------------

Each ``fe_clk`` cycle carries one complex sample. The rising edge carries
I[3:0] and the following falling edge carries Q[3:0], both two's
complement. The pair becomes one 8-bit sample word {I, Q} that enters the
sample FIFO. Samples are taken while ``fe_rst_n``, as two ``fe_clk`` flops
see it, and ``core_rst_n`` are both high. The core reads every sample as it arrives, so the FIFO never fills
while ``core_clk`` runs, and a sample that finds it full is dropped.

Time tag
--------

``tag_time`` is a free-running count that the receiver keeps on
``core_clk``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 47:18
     - milliseconds of Galileo system time
     - any
   * - 17:5
     - chip within the 5,115-chip code period
     - 0 to 5,114
   * - 4:0
     - ``core_clk`` tick within the chip
     - 0 to 19

The engine reads ``tag_time`` on the ``core_clk`` edge at which it writes
the first decimated sample of a block into the ping-pong. That value is the
block's tag, and every lag is counted from that sample. The tag is taken
21.5 to 22.5 ticks after the pin time of the block's first input sample.
The delay comes from four input samples, the sample register, the FIFO's
synchronizers and the carrier pipeline, and its one-tick range from the
FIFO crossing, so a lag reads about 2.2 half chips late. The top-level
bench measured 1.7 to 2.9 half chips over its runs and accepts 0 to 3.5.

TAG_LO and TAG_HI show the tag of the block being searched, from the start
of its search to its end, with the block's snapshot number in TAG_HI. Since
the halves swap as soon as a search ends, a host keeps each snapshot's tag
by its number and reads TAG_HI, TAG_LO and TAG_HI again during the search.
Between searches they show the block waiting or being captured in the half
searched next, with the number that it takes when complete, or an older
block's pair if the half has not yet taken a new tag (0 after reset). A
host takes a pair only if STATUS.searching reads 1 before and after the
three reads and both TAG_HI reads agree.

Register port
-------------

The port is a four-phase handshake on ``reg_clk`` with word addresses.

1. The host sets ``reg_we``, ``reg_addr`` and (for a write) ``reg_wdata``,
   and raises ``reg_req``. It holds all of them until step 3.
2. The engine performs the transfer on ``core_clk`` and raises ``reg_ack``.
   For a read, ``reg_rdata`` is valid from the first ``reg_clk`` edge with
   ``reg_ack`` high and is held while ``reg_ack`` stays high.
3. The host drops ``reg_req``.
4. The engine drops ``reg_ack``. The host may raise ``reg_req`` again at
   the edge at which it samples ``reg_ack`` low.

The engine takes ``reg_we``, ``reg_addr`` and ``reg_wdata`` at the
``reg_clk`` edge that takes ``reg_req`` and performs the transfer from
that copy, so what the host drives after that edge is never performed as
part of the transfer.

A transfer takes about 10 ``reg_clk`` cycles. Reads of an
unused or write-only address (KEY_COMMIT, KEY_STAGE0 to 3) return 0, and
writes to an unused or read-only address are acknowledged and have no
effect. Bits outside a register's fields read as 0. The whole 10-bit
address is decoded, so no register has an alias.

The engine performs a transfer in one ``core_clk`` cycle, its access
cycle. A write changes its register at the end of that cycle, so logic that
samples the register on the same edge still takes the old value. A read
returns the values held during the access cycle, and an event that changes
a register at the end of that cycle shows only in the next read. No
register is cleared by a read. ``reg_rdata`` changes only on the
``reg_clk`` edge at which ``reg_ack`` rises, and after a write it still
holds the data of the last read. A read that a reset ends after its access
cycle can still copy its data into ``reg_rdata`` during the reset, without
``reg_ack``.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0xACE6_01LL
     - 31:8 0xACE601, 7:0 ``LANES``
   * - 0x001
     - CTRL
     - RW
     - 0x0000_0600
     - 0 run, 11:8 requantization shift (``qshift``)
   * - 0x002
     - STATUS
     - R, W1C (bits 1:0)
     - 0
     - 0 ``fe_lost`` (sticky), 1 ``key_error`` (sticky), 8 capturing (a half armed or being filled), 9 searching (spectrum transform included), 12 half being searched or searched next, 13 half being captured or captured next
   * - 0x003
     - SAT_ENABLE
     - RW
     - 0
     - 15:0 one bit a satellite
   * - 0x004
     - CARRIER_STEP
     - RW
     - 0
     - 31:0 NCO phase step a sample
   * - 0x005
     - DOPPLER
     - RW
     - 0x0000_0000
     - 5:0 first bin (two's complement), 12:8 number of bins less one
   * - 0x006
     - THRESHOLD
     - RW
     - 0x0000_4044
     - 7:0 pilot threshold, 15:8 data threshold, in sixteenths of the mean magnitude
   * - 0x007
     - KEY_COMMIT
     - W
     -
     - 3:0 satellite (31:4 ignored), commits the staged key
   * - 0x008 to 0x00B
     - KEY_STAGE0 to 3
     - W
     -
     - staged key words, KEY_STAGE0 holding key bits 127:96, with key byte 0 of FIPS 197 in its bits 31:24
   * - 0x00C
     - SNAPSHOT
     - R
     - 0
     - 15:0 number of snapshots whose search has ended
   * - 0x00D
     - HYP_CYCLES
     - R
     - 0
     - 15:0 longest hypothesis in cycles since reset, 31:16 hypotheses finished since reset (wraps)
   * - 0x00E
     - TAG_LO
     - R
     - 0
     - 31:0 of the tag of the block being searched
   * - 0x00F
     - TAG_HI
     - R
     - 0
     - 31:16 snapshot number of that block, 15:0 bits 47:32 of its tag
   * - 0x010 to 0x01F
     - KEY_STATUS0 to 15
     - R
     - 0
     - 31 key committed, 30 committed key used, 15:0 first snapshot whose chunk used the last commit (valid while bit 30 is set)
   * - 0x020 to 0x02F
     - DELAY0 to 15
     - RW
     - 0
     - 22:16 predicted delay in whole milliseconds (0 to 127), 12:0 chips (0 to 5,114)

A field written with a value outside its range (a DELAY chip count over
5,114, say) is taken as written, and the results for that satellite are
then undefined.

Key staging and commit
~~~~~~~~~~~~~~~~~~~~~~

A satellite's 128-bit AES key is written as four staged words and committed
by a fifth write. Each staged word has a valid bit, set when the word is
written, and a word written twice keeps the second value. A write to
KEY_COMMIT with all four valid bits set copies the staged key into the
satellite's key register, sets KEY_STATUS.committed, clears KEY_STATUS.used
and clears the four valid bits. A commit with any valid bit clear leaves the
key unchanged, sets STATUS.key_error and clears the valid bits. Either way
the staged words keep their values, but the next commit needs four new
writes. A core reset clears the valid bits, every key register and every
KEY_STATUS.

The cipher latches a satellite's key once, when it takes that satellite's
job for a chunk, so both codes of a chunk use one key. The key register is
loaded at the end of the ``core_clk`` cycle after the commit's access
cycle. A job taken in that cycle or earlier gets the old key, and a job
taken later gets the new one, so a commit that lands while the cipher works
on that satellite takes effect from the next chunk. The first job that
latches a committed key sets KEY_STATUS.used and writes its chunk's
snapshot number into KEY_STATUS. A job that took the old key never marks
the new commit as used, even when it is taken in the cycle of the load.
After a commit, bits 15:0 keep their old value until the new key is used.

Requests that meet
~~~~~~~~~~~~~~~~~~

A register write can meet the logic that uses the register, and the outcome
is then as follows.

* SAT_ENABLE and the sixteen DELAYs are read when the code builder starts
  a block's chunk. The start comes two ``core_clk`` edges after the edge
  that takes the block's tag, or later if the builder still works on the
  other half's chunk. SAT_ENABLE is taken on the start edge and the DELAY
  of satellite s on the (s + 1)th edge after it, each whole and once a
  block. A write that lands within these 17 cycles can therefore apply to
  this block for some satellites and to the next block for the others. The
  search of a block takes the SAT_ENABLE that its chunk was built with, so
  it never asks for chunk words that were not built.
* DOPPLER and THRESHOLD are latched on the edge at which a search starts
  (STATUS.searching rises), so a change applies from the next search.
* The phase of input sample n + 1 is that of sample n plus the
  CARRIER_STEP in force when sample n is read from the FIFO, so a change
  keeps the phase accumulated so far. CTRL.qshift is applied when a group
  of four is requantized, four ``core_clk`` cycles after its last sample is
  read, so a new value can apply to a group whose samples were read before
  the write.
* Clearing CTRL.run stops capture at once and discards a partial block
  without setting fe_lost. A full block still waits and is searched, and a
  running search goes on to its end. Setting run again arms capture of the
  half whose turn it is, as soon as that half is free.
* A write to STATUS clears exactly the bits written as 1. A sticky event
  in the same cycle as the clear leaves the bit set. An event in the access
  cycle of a STATUS read is missing from that read and shows in the next.
* A commit and the cipher's latch of the same key are ordered as given
  above.

Result port
-----------

``res_valid`` and ``res_ready`` form a valid/ready handshake on
``core_clk``. A word moves on each edge at which both are high.
``res_data`` holds still while ``res_valid`` is high and ``res_ready`` is
low, and ``res_ready`` may be high while ``res_valid`` is low.
``res_valid`` stays high until its word moves, except in a core reset.
Behind the output register the engine keeps a 4-entry queue, so five words
can wait in all. A hit enters the queue in a cycle in which the queue
holds fewer than four words. A word that leaves a full queue does not make
room in the same cycle, so a hit that waits for it enters one cycle later.
While a hit waits, the sequencer holds it and takes no other lane's result,
so every lane that finishes waits with its result and no hit is lost.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - snapshot number, modulo 16
   * - 59:56
     - satellite
   * - 55:50
     - Doppler bin, two's complement
   * - 49:41
     - pilot lag in half chips (0 to 511)
   * - 40:32
     - data lag in half chips (0 to 511)
   * - 31:16
     - pilot magnitude: 15:11 block exponent, 10:0 bits 15:5 of the peak magnitude
   * - 15:0
     - data magnitude, in the same form

The pilot fields are those of the pilot's strongest entry. The data lag and
data magnitude are those of the data entry that made the hit, which need
not be the strongest. Each magnitude field carries the exponent eH of its
own hypothesis. A satellite can hit in several bins of one snapshot, and
each such hit is a word of its own.

Results are judged one at a time. When several lanes have a result
waiting, the lowest-numbered lane goes first, so hits from different lanes
need not leave in the order in which their hypotheses finished. Each word
names its satellite, bin and snapshot number modulo 16, so the order
between lanes is free. The host must take the word of snapshot n while
SNAPSHOT reads at most n + 15, which leaves it at least 15 blocks (about
1.5 ms). The word then belongs to the latest snapshot number up to SNAPSHOT
whose low four bits equal bits 63:60. Every hit of a snapshot leaves before
any hit of the next, because a search ends only after its last hit has
entered the queue.

Lag and code phase
~~~~~~~~~~~~~~~~~~

A lag L means that the first chip of the satellite's code segment arrives
at decimated sample L of the block. The segment of satellite s starts at
the first 128-chip boundary at or after the transmit time of the block's
first sample, taken as tag minus DELAYs and rounded up to a whole chip
(the plan gives the arithmetic). The host converts a lag back to a code
phase with that segment start.

Lanes and shared ports
~~~~~~~~~~~~~~~~~~~~~~

When several lanes are free, the lowest-numbered takes the next hypothesis.
The lanes share two memory ports. Neither changes a result, only the time
that a hypothesis takes.

* The code chunks are read through one port, one word a cycle. Lanes that
  fetch their chunk words at the same time are served round robin,
  starting after the lane served last, and a lane is never served from a
  chunk that the builder writes in the same cycle.
* At ``LANES`` = 3, lanes 1 and 2 share port 1 of the spectrum. A lane asks
  for it in the drain before its stage 10 and keeps it to the end of that
  stage. When both ask in the same cycle, lane 1 takes it, and a lane that
  finds it taken waits for the end of the other's stage 10 (at most about
  525 cycles).

HYP_CYCLES counts from the cycle at which a lane takes a hypothesis to the
cycle at which it offers its result. It includes these waits but not the
wait for the sequencer or the result queue.

Resets
------

The three resets are asynchronous to every clock. The ``core_clk`` logic
takes each of them as a level through a two-flop synchronizer on
``core_clk``, so a reset acts there, and ends, right after a ``core_clk``
edge: from the second edge after the pin changes, or from the third when
the first flop takes the change late. The sample register takes
``fe_rst_n`` in the same way on ``fe_clk``. The ``reg_clk`` side of the
register port is cleared by ``reg_rst_n`` and ``core_rst_n``, and the
``fe_clk`` side of the sample FIFO and the sample register by
``core_rst_n``, as soon as the pin falls, and each is released on its own
clock through two flops. Each reset must be held low for at least 200 ns
with every clock running, which covers 8 cycles of the slowest clock and
every synchronizer, pipeline and handshake that the reset clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
   * - ``core_rst_n``
     - every core register and key, the capture flops' sample register, the sample FIFO on both sides, the block being captured, the search, the result queue and ``res_valid``, the register handshake on both sides (the ``reg_req`` flop and ``reg_ack`` included)
     - ``reg_rdata`` but for a read that the reset ends after its access cycle (Register port), ``res_data``, ``trk_out``
   * - ``fe_rst_n``
     - capture flops' sample register, the entries of the sample FIFO (the read side drains them one a ``core_clk`` cycle), the block being captured (capture of the same half restarts with a new tag, and fe_lost stays clear)
     - the search of a captured block, every register
   * - ``reg_rst_n``
     - the ``reg_req`` flop and ``reg_ack`` at once, the core side of the handshake from the second ``core_clk`` edge
     - every register and key, the search, ``reg_rdata`` but for a read that the reset ends after its access cycle (Register port)

While its own logic is in reset, a port accepts nothing: ``reg_ack`` and
``res_valid`` stay low and no sample is written. After ``core_rst_n``
falls, the core logic and the result port still work normally at the first
two ``core_clk`` edges. The result port takes the synchronized reset as a
synchronous clear, so ``res_valid`` is low from the third edge (as the
testbench's ``core_reset`` run shows). A fall too close to an edge for the
first flop to take it cleanly can cost one more edge, so the host must
count on ``res_valid`` being low only from the fourth edge after the fall.
A word that moves before then is whole, because ``res_data`` has no reset
and changes only on an edge at which a word moves or ``res_valid`` is low,
and a push into the queue is taken by all of its registers on one edge.

A register transfer that a core reset interrupts is performed after the
reset ends and is acknowledged only then, since the host still holds
``reg_req`` high. A register-port reset clears the handshake on both sides,
so the transfer in progress ends without an acknowledge, whether or not it
was already performed. The core side takes it from the second or third
``core_clk`` edge after the fall, so a transfer can still be performed at
those edges, and its access cycle is never cut short: a KEY_COMMIT either
copies the staged key or sets STATUS.key_error. A transfer performed
there is always the one that the interrupted request carried, whatever
the host drives once it has dropped ``reg_req`` (Register port). The host drops ``reg_req``
while ``reg_rst_n`` is low and starts the transfer again after the reset. A host that holds
``reg_req`` high instead has the transfer performed again and acknowledged
once the reset ends. The host may start a transfer in the first
``reg_clk`` cycle after ``reg_rst_n`` rises.

Note that a write interrupted by a core reset is performed once after the
reset, so a KEY_COMMIT then finds its staged words cleared and sets
STATUS.key_error. A transfer that a register-port reset interrupts may
already have been performed, so after such a reset the host writes the
four staged words and the commit again.

Errors
------

* No sample for 32 ``core_clk`` cycles while a block is being captured
  discards the block, sets STATUS.fe_lost and restarts capture of the same
  half with a new tag once samples return. The watchdog counts only after
  the block's first sample, so a silent front end sets fe_lost once and
  capture then waits armed. fe_lost is not set when CTRL.run is clear or
  the synchronized ``fe_rst_n`` holds capture in reset in the same cycle.
* A discard (the watchdog, CTRL.run cleared or ``fe_rst_n``) in the cycle
  of a block's last sample wins. ``fe_rst_n`` discards from the second
  ``core_clk`` edge after it falls (the third if the first flop takes it
  late). A block whose last sample is written before then is complete and
  is searched, and all of its samples were taken at the pins before the
  fall, because the last of the four input samples of a decimated sample
  reaches the ping-pong about 14 ticks after its pin time (the tag latency
  less three input samples). A discarded block takes no snapshot
  number and is never searched.
* A commit with a missing staged word sets STATUS.key_error.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk``, ``fe_clk``, ``trk_clk``, ``reg_clk``, asynchronous to each other
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at every root

In ``test_mode`` every domain's reset comes from its pin, past the
synchronizer, and every SRAM chip select is held inactive. The three resets
are held high while shifting. ``scan_en`` must be low whenever
``test_mode`` is low.

The RTL has no scan chains. There ``scan_out`` is tied to 0 and
``scan_in`` drives nothing. The eight chains are stitched in the layout,
chain n from ``scan_in[n]`` to ``scan_out[n]``, and each ``scan_out`` then
leaves through an AND with ``test_mode``.
