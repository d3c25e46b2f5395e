Nooksack-VRF interface
======================

Nooksack-VRF holds the vector registers of a 256-bit vector unit and executes byte permutes and element shifts on them.
Every byte is stored with its 2-bit mod-3 residue, and every result is checked against its residue before or as it is written.
A failed check does not stop the block: the result is written and a retry of the operation is requested from the core's recovery unit.
This document gives everything that can be seen at the ports of ``vrf_top`` and ``vrf_slice`` and in the register map.

Data formats
------------

A vector register holds 32 bytes.
Byte ``j`` of a register lives in slice ``j / 4`` as byte ``j mod 4`` of that slice's 32-bit element.
Inside the block an element travels as a 40-bit word.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 31:0
     - data, byte ``i`` in bits ``8i+7:8i``
   * - 39:32
     - residues, residue of byte ``i`` in bits ``33+2i:32+2i``

The residue of a byte ``b`` is ``b mod 3``, coded as 0, 1 or 2.
Code 3 is never generated, and every check treats a stored or forwarded code 3 as an error.
Where a residue takes part in arithmetic below, code 3 counts as 0.

The register file has ``ENTRIES`` entries (``vrf_pkg::ENTRIES``, 80 in this build), numbered 0 to ``ENTRIES-1``.
Register fields are 7 bits wide.
A read of an address at or above ``ENTRIES`` returns data 0 with residues 0, and a write to such an address is dropped.
An execute whose ``vd`` is at or above ``ENTRIES`` is still checked and can still request a retry.
Register data is not reset.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 1.2 GHz (grade 1200) or 1.3 GHz (grade 1300)
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``op_bus[63:0]``
     - in
     - ``clk``
     - decoded operation word, one execute, one load and one store field group
   * - ``ld_valid``
     - in
     - ``clk``
     - load data valid
   * - ``ld_data[255:0]``
     - in
     - ``clk``
     - load data, byte ``j`` in bits ``8j+7:8j``
   * - ``st_valid``
     - out
     - ``clk``
     - store data valid
   * - ``st_data[255:0]``
     - out
     - ``clk``
     - store data
   * - ``retry_req``
     - out
     - ``clk``
     - retry request for an execute operation
   * - ``retry_tag[7:0]``
     - out
     - ``clk``
     - tag of the execute operation to retry, 0 while ``retry_req`` is low
   * - ``retry_st_req``
     - out
     - ``clk``
     - retry request for a store read
   * - ``retry_st_tag[7:0]``
     - out
     - ``clk``
     - tag of the store to retry, 0 while ``retry_st_req`` is low
   * - ``clk_reg``
     - in
     -
     - register port clock, up to 100 MHz (each period at least 10 ns, each phase at least 5 ns), asynchronous to ``clk``
   * - ``rst_reg_n``
     - in
     - async
     - register port reset, active low
   * - ``reg_req``
     - in
     - ``clk_reg``
     - transfer request
   * - ``reg_we``
     - in
     - ``clk_reg``
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - ``clk_reg``
     - register number
   * - ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - write data
   * - ``reg_ack``
     - out
     - ``clk_reg``
     - transfer acknowledge
   * - ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     -
     - scan test mode, 0 in functional operation
   * - ``scan_in[17:0]``
     - in
     -
     - scan chain inputs
   * - ``scan_out[17:0]``
     - out
     -
     - scan chain outputs

Every input except the clocks, resets and scan controls is registered at its pins, and every output comes from a register.

Speed grades
------------

The block is sold in two speed grades on one layout.
Function, ports, pipeline and latencies are the same in both, and so are the register port clock (100 MHz), the scan shift clock (100 MHz) and every minimum reset length counted in periods.
The budgets are counted from the mean clock arrival at the port registers, and the budgets of grade 1300 keep grade 1200's as fractions of the core period.

.. list-table::
   :header-rows: 1

   * - item
     - grade 1200
     - grade 1300
   * - ``clk``
     - 833.3 ps (1.2 GHz)
     - 769.2 ps (1.3 GHz)
   * - ``op_bus`` input delay, at most
     - 333 ps
     - 307.7 ps (40%)
   * - ``ld_valid``, ``ld_data`` input delay, at most
     - 417 ps
     - 384.6 ps (50%)
   * - ``st_valid``, ``st_data`` output delay, at most
     - 375 ps
     - 346.2 ps (45%)
   * - ``retry_*`` output delay, at most
     - 458 ps
     - 423.1 ps (55%)
   * - port registers from their mean clock arrival
     - 41.7 ps
     - 38.5 ps
   * - ``rst_n``, ``rst_reg_n`` from the pin, and the register port crossings
     - one core period
     - one core period
   * - register port and scan ports
     - 4.0 ns in and out on ``clk_reg``, and in ``shift``
     - the same

Operation bus
-------------

``op_bus`` is sampled at every rising edge of ``clk`` while the core is out of reset.
It carries three independent sub-operations: an execute (permute or shift), a load write and a store read.
Bit 63 is reserved and ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``ex_valid``
     - execute operation present
   * - 3:1
     - ``ex_kind``
     - operation kind, see below
   * - 10:4
     - ``ex_vs1``
     - source register (R0), data of a shift, source bytes of a permute
   * - 17:11
     - ``ex_vs2``
     - second register (R1), index bytes of a permute, shift amount of a register shift
   * - 24:18
     - ``ex_vd``
     - destination register (W1)
   * - 25
     - ``ex_amt_src``
     - shift amount from 0: ``ex_imm``, 1: bits 4:0 of the R1 element
   * - 30:26
     - ``ex_imm``
     - immediate shift amount
   * - 38:31
     - ``ex_tag``
     - tag returned on ``retry_tag``
   * - 39
     - ``ld_op``
     - load write present
   * - 46:40
     - ``ld_vd``
     - load destination register (W0)
   * - 47
     - ``st_op``
     - store read present
   * - 54:48
     - ``st_vs``
     - store source register (R2)
   * - 62:55
     - ``st_tag``
     - tag returned on ``retry_st_tag``

.. list-table::
   :header-rows: 1

   * - ``ex_kind``
     - operation
   * - 0
     - permute
   * - 1
     - shift left logical (SLL)
   * - 2
     - shift right logical (SRL)
   * - 3
     - shift right arithmetic (SRA)
   * - 4
     - rotate left (ROL)
   * - 5
     - rotate right (ROR)
   * - 6, 7
     - reserved: the execute field is ignored as if ``ex_valid`` were 0

A load write takes place when ``ld_op`` and ``ld_valid`` are both 1 at the same edge.
Either one alone does nothing: no entry is written, and no error, counter or retry request records it.
The sender must therefore present the load's operation and its data at the same edge; a load whose two valids arrive at different edges is lost without a report.

Timing
------

Edge 0 is the rising edge of ``clk`` at which ``op_bus`` is sampled and the operation is accepted.
Every figure below is fixed, with no stall and no bypass.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - load data written (W0)
     - 2
   * - registers read for the execute and the store (R0, R1, R2)
     - 2, from the contents after edge 1
   * - ``st_valid`` and ``st_data`` driven
     - 3, held until edge 4
   * - ``retry_st_req`` and ``retry_st_tag`` driven
     - 5, held until edge 6
   * - execute result written (W1)
     - 6
   * - ``retry_req`` and ``retry_tag`` driven
     - 8, held until edge 9

A read therefore sees every write made at or before edge 1 of its own operation.
An operation sees a load accepted at least one cycle earlier, and an execute result accepted at least five cycles earlier.
A load and an execute or store in the same word read and write independently, so the execute and the store see the register before the load.
Issue logic must space dependent operations by these latencies.
The permute latency is 6 cycles and the retry follows the failing writeback by 2 cycles.
The store retry follows ``st_valid`` by 2 cycles.

A load must not be sent to the destination register of an execute accepted in the same word or in any of the three cycles before it.
The execute's result is written at its edge 6, after such a load, and would replace the younger load's data.
A load accepted four or more cycles after the execute is written at the same edge as the result or later, and its data is kept (see Collisions).

``st_valid`` is high for one cycle for each store read.
``st_data`` is loaded only by a store and holds its value while ``st_valid`` is low.
``retry_req`` and ``retry_st_req`` are high for one cycle for each operation to retry, and their tags are 0 in every other cycle.

Permute
-------

A permute reads the source register ``vs1`` and the index register ``vs2``, both whole, and writes ``vd``.
Result byte ``j`` (0 to 31) is selected by index byte ``j``, which is byte ``j`` of ``vs2``.

.. list-table::
   :header-rows: 1

   * - index byte bits
     - result byte ``j``
   * - 7 = 1
     - 0, with residue 0
   * - 7 = 0
     - byte ``index[4:0]`` of ``vs1``, with the residue stored beside it

Index bits 6:5 are ignored.
The residue of a selected byte is forwarded as it was stored, not recomputed.

Shifts and rotates
------------------

A shift acts on each 32-bit element alone, and no bit crosses from one slice to another.
The amount ``s`` (0 to 31) is ``ex_imm`` when ``ex_amt_src`` is 0, and bits 4:0 of the slice's own R1 element when it is 1.
Each slice may therefore shift by a different amount.
The result element is the usual one: SLL and SRL fill with zeros, SRA fills with bit 31 of the element, ROL and ROR rotate the 32 bits.

The written residues are predicted from the stored input residues and from the bits that cross a byte boundary, not recomputed from the result.
Let ``s = 8q + r`` with ``0 <= r < 8``, let ``x[k]`` be input byte ``k`` and ``R[k]`` its stored residue, and let ``m = 1`` when ``r`` is even and ``m = 2`` when ``r`` is odd (``m = 2^r mod 3``).
``h(x)`` is ``x >> (8 - r)``, the bits that leave a byte upwards, and ``l(x)`` is ``x & (2^r - 1)``, the bits that leave it downwards.
Both are 0 when ``r`` is 0, and ``res(v)`` is ``v mod 3`` of a computed value.
For output byte ``i`` (0 to 3), with all arithmetic mod 3:

.. list-table::
   :header-rows: 1

   * - kind
     - bytes used
     - predicted residue of output byte ``i``
   * - SLL, ROL
     - ``a = i - q``, ``b = i - q - 1``
     - ``m * R[a] - res(h(x[a])) + res(h(x[b]))``
   * - SRL, SRA, ROR
     - ``a = i + q``, ``b = i + q + 1``
     - ``m * (R[a] - res(l(x[a])) + res(l(x[b])))``

For the rotates the byte numbers are taken mod 4.
For SLL a byte number below 0 is a zero byte with residue 0.
For SRL a byte number above 3 is a zero byte with residue 0, and for SRA it is a byte of copies of bit 31 (0x00 or 0xFF) with residue 0.
When the stored residues match the data, the prediction equals the residue of the result byte.
The shift amount checker covers a register amount, as given under Checks.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - where
     - applies to
     - error when
   * - writeback (WB)
     - each slice, at W1
     - every execute write
     - a written byte's recomputed residue differs from its forwarded (permute) or predicted (shift) residue, or a forwarded residue is code 3
   * - shift amount (SA)
     - each slice
     - shifts with ``ex_amt_src`` = 1
     - the recomputed residue of R1 byte 0 differs from its stored residue, or that stored residue is code 3
   * - index (IX)
     - top
     - permutes
     - for any of the 32 index bytes, the recomputed residue differs from the stored one, or the stored one is code 3
   * - store (ST)
     - each slice
     - store reads
     - for any of the slice's 4 bytes of R2 data, the recomputed residue differs from the stored one, or the stored one is code 3

The index check applies to every index byte, whatever its bit 7.
An execute operation is retried on ``retry_req`` when any WB, SA or IX check of it fails in any slice.
A store is retried on ``retry_st_req`` when the ST check fails in any slice.
The failing result is still written, and the failing store data is still driven on ``st_data``.

Each channel carries at most one tag in a cycle at its fixed latency, so two failures of one operation word never compete.
When both channels request in the same cycle, the execute belongs to a word accepted three cycles before the store's.
The recovery unit must therefore take ``retry_tag`` before ``retry_st_tag``.

Load residues
-------------

The residues of a load are generated from ``ld_data`` as it is written, so a load never fails a check.

Register port
-------------

The register port runs on ``clk_reg`` and is a four-phase handshake.

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata``, and raises ``reg_req`` at the same edge or later.
2. It holds them stable until it sees ``reg_ack`` high.
3. The block performs the access in ``clk`` and raises ``reg_ack``; ``reg_rdata`` is valid from that edge while ``reg_ack`` is high.
4. The master lowers ``reg_req``, and the block then lowers ``reg_ack``.
5. A new transfer may start once ``reg_ack`` is low.

With ``clk`` running and the core out of reset, ``reg_ack`` rises at the third ``clk_reg`` edge after the edge that samples ``reg_req`` high, and falls at the third edge after ``reg_req`` is sampled low.
The access is performed at one ``clk`` edge after the ``clk_reg`` edge that samples ``reg_req`` high and before the ``clk_reg`` edge at which ``reg_ack`` rises.
A read returns the register's value before that ``clk`` edge, and a write returns 0 on ``reg_rdata``.
``reg_rdata`` holds its value until the next acknowledge, and is 0 after a register port reset.

``clk`` may stop between any two edges outside a reset, which on the ``clk`` side lasts until Ek+4 for ``rst_n`` and until Cj+2 for ``rst_reg_n`` (sections Core reset and Register port reset).
The block then holds its state, and a register transfer waits.
Once ``clk`` runs again, the access, or the clearing of the acknowledge after ``reg_req`` falls, takes place within three ``clk`` edges, and ``reg_ack`` rises or falls at the third or fourth ``clk_reg`` edge after it.

Register map
------------

Registers are 32 bits wide.
Unused bits read 0 and ignore writes, and an unmapped address reads 0 and ignores writes.
The injection, record and counter registers belong to the core domain and are reset by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - read
     - 31:16 = 0x5652, 15:8 = 0x01, 7:0 = ``ENTRIES``
   * - 0x01
     - ``INJ_WB``
     - read, write
     - 7:0 slice mask, 9:8 byte
   * - 0x02
     - ``INJ_SA``
     - read, write
     - 7:0 slice mask
   * - 0x03
     - ``INJ_IX``
     - read, write
     - 8 armed, 4:0 index byte
   * - 0x04
     - ``INJ_ST``
     - read, write
     - 7:0 slice mask, 9:8 byte
   * - 0x08
     - ``ERR_FIRST``
     - read, write clears
     - 31 valid, 24 IX, 23:16 ST slice mask, 15:8 SA slice mask, 7:0 WB slice mask
   * - 0x09
     - ``ERR_TAGS``
     - read
     - 15:8 store tag, 7:0 execute tag
   * - 0x10
     - ``CNT_EX_RETRY``
     - read, write clears
     - 15:0 execute retries
   * - 0x11
     - ``CNT_ST_RETRY``
     - read, write clears
     - 15:0 store retries
   * - 0x12
     - ``CNT_WB``
     - read, write clears
     - 15:0 execute retries with a WB error
   * - 0x13
     - ``CNT_SA``
     - read, write clears
     - 15:0 execute retries with an SA error
   * - 0x14
     - ``CNT_IX``
     - read, write clears
     - 15:0 execute retries with an IX error

Error injection
~~~~~~~~~~~~~~~

An injection register is armed while its slice mask is not zero (``INJ_IX``: while bit 8 is set).
The next qualifying operation takes it, and the register clears to 0 at edge 1 of that operation.
An operation takes an injection when the register is armed after its edge 0, that is, by a write at or before that edge.
If a register write lands at edge 1 of the operation that takes the injection, the written value stays and the operation takes the old one.

.. list-table::
   :header-rows: 1

   * - register
     - taken by
     - effect in each selected slice
   * - ``INJ_WB``
     - the next execute operation (permute or shift)
     - bit 0 of byte ``byte`` of the W1 data is inverted before the residue is recomputed and the byte is written
   * - ``INJ_SA``
     - the next shift (either amount source)
     - bit 0 of R1 byte 0 is inverted as the shift and the amount checker read it, so the amount changes by one
   * - ``INJ_IX``
     - the next permute
     - (top) bit 0 of index byte ``index byte`` is inverted before the index check and the byte select
   * - ``INJ_ST``
     - the next store read
     - bit 0 of byte ``byte`` of the R2 data is inverted before ``st_data`` and the store check

``INJ_SA`` on a shift with an immediate amount changes nothing and gives no retry, because R1 is not used.
``INJ_WB`` leaves the wrong byte in the register with its correct residue, so later operations that read it fail their checks too.

First-error record and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ERR_FIRST`` and ``ERR_TAGS`` are loaded at the first edge at which either retry channel requests while ``ERR_FIRST`` is not valid.
They take the check results of the requests made at that edge.
The WB, SA and IX fields and the execute tag are those of the execute retry (zeros without one), and the ST mask and the store tag those of the store retry (zeros without one).
They then hold until ``ERR_FIRST`` is written, which clears both.
Each counter adds one for each retry request of its kind and stops at 0xFFFF.
A write that clears a record or counter at the same edge as a new event wins, and that event is not recorded or counted.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - W0 and W1 write one entry at one edge
     - W0 is written, because the load is the younger operation
   * - a read and a write of one entry at one edge
     - the read returns the old contents
   * - the store and the execute of one word read one register
     - both read the same contents
   * - both retry channels request at one edge
     - both are driven, and the execute tag is the older operation
   * - a register write at edge 1 of the operation that takes its injection
     - the written value stays, and the operation takes the old one
   * - a clear of a record or counter and a new event at one edge
     - the clear wins
   * - ``reg_req`` while the core is in reset
     - the access waits, and is performed once the core leaves reset

Resets
------

Each reset pin enters a two-flop synchronizer in the clock domain that it resets, and its assertion passes the two flops as its release does.
A synchronizer output therefore changes only at a rising edge of its own clock, and every flop behind it enters and leaves reset at the same edge.
Those flops take the reset synchronously, and the synchronizer flops have no reset of their own.
``clk`` must run while ``rst_n`` or ``rst_reg_n`` is low, and ``clk_reg`` while ``rst_reg_n`` is low, at power-up too; where the register port is unused (integration notes, section Register port), ``rst_reg_n`` stays low and neither clock need run for it.

Core reset
~~~~~~~~~~

Behind its synchronizer the core reset passes two more registers before it reaches a core flop.
For a slice these are the column register in the top and the slice's own pin register, and the top's own flops have two registers of their own.

Let ``rst_n`` fall between rising edges E0 and E1 of ``clk``, and rise between Ek and Ek+1, neither within a setup or hold time of an edge.

.. list-table::
   :header-rows: 1

   * - edges
     - core
   * - E1 to E4
     - runs on, and the writes and outputs due at these edges take place
   * - E5 to Ek+4
     - in reset: every pipeline stage is cleared, no register file entry is written, no register access is performed, and the injection, record and counter registers return to 0
   * - Ek+5 and later
     - accepts the operation on ``op_bus`` at every edge

* An operation offered at E1 or E2 is accepted, and the parts of it that fall due by E4 take place, such as the load of one offered at E2 and the store data of one offered at E1. Whatever of it falls due at E5 or later is dropped.
* An operation offered from E3 to Ek+4 is not accepted.
* ``st_valid``, ``retry_req`` and ``retry_st_req`` are 0 from E5 until new operations reach them, and their tags are 0 with them. ``st_data`` keeps its value.
* The first operation accepted is the one on ``op_bus`` at Ek+5, the fifth rising edge after ``rst_n`` rises.
* The register port keeps running. An access performed at or before E4 completes its handshake. One not yet performed waits. It is performed at Ek+5, or at its usual edge if its request reaches the ``clk`` side later, and ``reg_ack`` rises at the third or fourth ``clk_reg`` edge after the access.

The minimum length of ``rst_n`` is two ``clk`` periods (1,666 ps at grade 1200, 1,538 ps at grade 1300).
The synchronizer's first flop must sample it low at least once with its setup and hold times met.
A pulse of two periods spans two rising edges, and at one of them it has at least half a period (416 ps, or 384 ps at grade 1300) on each side, which covers those times and the skew between the pin and the synchronizer.
The core is then in reset for at least one edge, and one edge in reset clears every pipeline stage, because every valid bit and every write enable is reset at once.
The handshake is not cleared by ``rst_n``.

Register port reset
~~~~~~~~~~~~~~~~~~~

``rst_reg_n`` resets the ``clk_reg`` registers of the port through one synchronizer, and the ``clk`` side of the handshake (request synchronizer, acknowledge and read data hold) through a second synchronizer into ``clk``.
It does not touch the core or the register contents.

Let ``rst_reg_n`` fall between ``clk_reg`` edges P0 and P1 and rise between Pk and Pk+1, and let it fall between ``clk`` edges C0 and C1 and rise between Cj and Cj+1.

.. list-table::
   :header-rows: 1

   * - side
     - in reset at
     - cleared
   * - ``clk_reg``
     - P3 to Pk+2
     - request register, acknowledge synchronizer, ``reg_ack`` and ``reg_rdata``
   * - ``clk``
     - C3 to Cj+2
     - request synchronizer, acknowledge and read data hold, and no access is performed

* A transfer in progress is abandoned. Its access can still be performed at C1 or C2. A write performed by then stays done, and one not yet performed is dropped.
* ``reg_ack`` and ``reg_rdata`` are 0 from P3 until the next acknowledge. At P1 and P2 the ``clk_reg`` side still runs, so they can still change as the abandoned transfer runs out, and the master ignores them until P3.
* ``reg_req`` is first sampled at Pk+3.
* The master lowers ``reg_req`` no later than ``rst_reg_n`` falls, and holds it low while ``rst_reg_n`` is low.

The minimum length of ``rst_reg_n`` is two ``clk_reg`` periods (20 ns at 100 MHz).
As for ``rst_n``, the ``clk_reg`` synchronizer then samples it low at least once, so the ``clk_reg`` side is in reset for at least one edge, which clears it.
The ``clk`` synchronizer samples it low at more than twenty ``clk`` edges.
The ``clk`` side must stay in reset until the request synchronizer holds 0.
The request register is 0 from P1, because the master has lowered ``reg_req`` by then, and the request synchronizer follows two ``clk`` edges later.
The ``clk`` side leaves reset after Cj+2, more than one ``clk_reg`` period after P1, so the abandoned request is never performed afterwards.
The acknowledge is cleared at C3, long before the ``clk_reg`` side leaves reset, so it never reaches ``reg_ack`` afterwards.

Power-up
~~~~~~~~

At power-up ``rst_n`` and ``rst_reg_n`` must both be low from the time ``clk`` starts, and each must be held low for at least its minimum length.
After that either reset may be asserted alone.

The requirement comes from the ``clk`` side of the register port handshake.
Its reset synchronizer has no reset of its own, so the ``clk`` side can run from its power-up state at the first and second rising edges of ``clk``, before it enters reset at C3.
At one of those edges it can perform a register access with whatever the request synchronizer and the transfer fields hold at power-up.
Such an access can change only an injection, record or counter register.
With ``rst_n`` low from the start, the core is in reset from E5, after that access, and those registers are 0 before the first operation is accepted.
If ``rst_reg_n`` were first asserted after the core had left reset, such an access could arm an injection register while the core runs, and the next operation would take it and request a retry with no error behind it.
The acknowledge that the access raises is cleared at C3, and the ``clk_reg`` side is cleared at P3, so the master, which ignores ``reg_ack`` until P3, never sees it.

Scan
----

In functional operation ``scan_mode`` and ``scan_en`` are 0.
With ``scan_mode`` at 1, the reset synchronizers pass ``rst_n`` and ``rst_reg_n`` straight through, and ``clk`` and ``clk_reg`` are driven in phase by the tester at up to 100 MHz.
``scan_en`` shifts the chains and opens every clock gate.
Chains 2k and 2k+1 run through slice k, and chains 16 and 17 through the top.
Scan flops have no asynchronous reset, and synchronizer flops are not in any chain.

Slice ports
-----------

``vrf_slice`` is the hard block that holds one element of every register.
Every port except ``clk`` and the scan controls is registered inside the slice at its pin.
Stage names follow the pipeline table of the plan.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge of the slice
     - function
   * - ``clk``
     - in
     - spine
     - core clock
   * - ``rst``
     - in
     - spine
     - synchronous reset, active high, from the top's first distribution register
   * - ``rd0_en``, ``rd0_addr[6:0]``
     - in
     - spine
     - R0 read at stage D
   * - ``rd1_en``, ``rd1_addr[6:0]``
     - in
     - spine
     - R1 read at stage D
   * - ``rd2_en``, ``rd2_addr[6:0]``
     - in
     - spine
     - R2 (store) read at stage D
   * - ``ex_valid``, ``ex_kind[2:0]``, ``ex_amt_src``, ``ex_imm[4:0]``, ``ex_vd[6:0]``
     - in
     - spine
     - execute control at stage D
   * - ``inj_wb``, ``inj_wb_byte[1:0]``, ``inj_sa``, ``inj_st``, ``inj_st_byte[1:0]``
     - in
     - spine
     - injections taken by the operation at stage D
   * - ``xbar_data[39:0]``
     - in
     - spine
     - permute result element at stage T
   * - ``rd0_data[39:0]``, ``rd1_data[39:0]``
     - out
     - spine
     - R0 and R1 elements, from stage R
   * - ``chk_wb``, ``chk_sa``
     - out
     - spine
     - check results of the execute written at stage W, from stage W
   * - ``chk_st``
     - out
     - spine
     - store check result, one stage after R
   * - ``ld_we``, ``ld_vd[6:0]``, ``ld_data[31:0]``
     - in
     - outer
     - load write at stage D
   * - ``st_data[31:0]``
     - out
     - outer
     - R2 element data, from stage R
   * - ``scan_en``, ``scan_mode``, ``scan_in[1:0]``
     - in
     - outer
     - scan controls and chain inputs
   * - ``scan_out[1:0]``
     - out
     - outer
     - chain outputs

The top drives ``rd0_en`` for every execute, ``rd1_en`` for permutes and register-amount shifts, and ``rd2_en`` for stores.
The slice writes W1 at stage W from ``xbar_data`` for a permute and from its own shift pipeline for a shift.
``chk_wb``, ``chk_sa`` and ``chk_st`` are high for one cycle for a failing operation.
