Interface
=========

boreray-dpc holds descriptors and resource constants for the waves of one compute unit. It serves two scalar-load ports and a launch port on the core clock, fetches lines from the L2 over a credited fill link, and is controlled over AXI4-Lite on the control clock. This document gives what is seen at the top-level ports and registers, fully enough to verify the block from them. Sizes come from the specification: four banks of 64 lines of 64 bytes, two ways, 32 wave slots and 128 preload-map entries.

Clocks and resets
-----------------

=============== === =================================================================
port            dir description
=============== === =================================================================
clk             in  core clock, 909 ps (1.1 GHz); the scan clock in shift mode
core_rst_n      in  core reset, active low, asynchronous; synchronized inside
ctrl_rst_n      in  control reset, active low, asynchronous; synchronized inside
test_mode       in  1 in scan test: the control domain then runs on ``clk`` undivided
scan_en         in  scan shift enable
scan_in[155:0]  in  one bit per scan chain
scan_out[155:0] out one bit per scan chain
ctrl_clk_out    out the control clock (``clk`` divided by two), forwarded to the AXI
                    master
=============== === =================================================================

The control clock is ``clk`` with every second pulse removed: its period is two core cycles, it is high for half a core cycle, and its rising edge coincides with every second rising edge of ``clk``. While both resets are asserted it passes every pulse of ``clk``, so the AXI master must be held in reset whenever both are. The AXI4-Lite master must be clocked by ``ctrl_clk_out``, and all ``axi_*`` signals are sampled and driven on its rising edge.

Each reset is held for at least four cycles of its clock. The core logic is in reset from the fourth rising edge of ``clk`` after ``core_rst_n`` falls. Every ready output of the core ports is low when that edge samples it, so no request is accepted from that edge on. Every valid output and ``fill_rsp_credit`` fall at that edge. All of them stay low until up to eight core cycles after ``core_rst_n`` rises. The core reset clears every valid bit, MSHR, queue, wave slot, counter, ``ERR_ADDR`` and ``ERR_INJECT``, BANK included. The L2 shares the core reset, and both sides leave it holding two fill credits. From the fourth rising edge of ``ctrl_clk_out`` after ``ctrl_rst_n`` falls until up to eight control cycles after it rises, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low and ``axi_bvalid`` and ``axi_rvalid`` are low. The control reset ends any transfer in progress on AXI and changes no register value. ``ERR_INJECT`` (BANK included), the counters and ``ERR_ADDR`` are core state. ``ctrl_clk_out`` keeps toggling through either reset alone.

A reset of one domain alone leaves the other domain running:

- A core reset alone stops all core traffic. Transfers in flight are lost, including lookups whose response has not been accepted and fills in flight. ``CTRL`` keeps its value, ``ERR_INJECT`` and the counters read 0 after it, and ``STATUS.CORE_RESET`` reads 1 while the core domain is in reset. An invalidate or a write of ``ERR_INJECT`` made during a core reset is dropped.
- A control reset alone leaves core traffic untouched. Error injections that were armed and not yet used stay armed. An invalidate already started completes.

Links
-----

Every link except the fill return uses valid and ready. A transfer takes place in a cycle in which both are high. A valid output, once high, stays high with its payload unchanged until the transfer. An input may change valid and payload freely while ready is low. Ready may depend on valid.

Scalar loads
~~~~~~~~~~~~

============ === ==============================================
port         dir description
============ === ==============================================
sloadN_valid in  request valid (N is 0 or 1)
sloadN_ready out request accepted
sloadN_addr  in  [47:5] address of an aligned 32-byte half-line
sloadN_vmid  in  [3:0] virtual machine identifier
sloadN_wave  in  [7:0] wave tag, returned with the data
sloadN_sgpr  in  [6:0] first SGPR, returned with the data
============ === ==============================================

Each scalar load returns exactly one transfer on the preload port of the same number (``sload0`` on ``preload0``). Its data is the eight dwords of the half-line at ``{addr, 5'b0}`` in the address space of ``vmid``, dword 0 in ``data[31:0]``. Its mask is ``8'hff``, and its wave and SGPR are those of the request.

Responses on one preload port can come in an order other than that of the requests, because a hit can pass a miss. Software matches them by wave and SGPR. Two loads of the same half return the same data unless an invalidate separates them (see below). A load that hits, with no other traffic, returns its first transfer at most 9 cycles after its request handshake, counting the handshake cycle as 0. With two scalar-load streams that hit in different banks and preload ports that are always ready, the block delivers 16 dwords per cycle.

Preload ports
~~~~~~~~~~~~~

============== === ======================================
port           dir description
============== === ======================================
preloadN_valid out transfer valid
preloadN_ready in  transfer accepted
preloadN_data  out [255:0] eight dwords, lane 0 in [31:0]
preloadN_mask  out [7:0] lanes that carry data
preloadN_wave  out [7:0] wave tag
preloadN_sgpr  out [6:0] SGPR that lane 0 is written to
preloadN_err   out the data could not be read correctly
============== === ======================================

A preload port carries scalar-load responses and launch preloads. Lanes whose mask bit is 0 carry no defined data. When ``err`` is 1 the data is undefined.

Launch request and grant
~~~~~~~~~~~~~~~~~~~~~~~~

================== === =======================================================
port               dir description
================== === =======================================================
launch_req_valid   in  launch request valid
launch_req_ready   out launch request accepted
launch_req_wave    in  [7:0] wave tag
launch_req_vmid    in  [3:0] virtual machine identifier
launch_req_table   in  [47:6] 64-byte aligned address of the bind table
launch_req_count   in  [4:0] number of table entries, 0 to 16
launch_grant_valid out the wave's preloads are all delivered
launch_grant_ready in  grant accepted
launch_grant_wave  out [7:0] wave tag
launch_grant_err   out a table read or a preload of the wave returned an error
================== === =======================================================

A bind table holds ``count`` entries of 64 bits at ``{table, 6'b0} + 8 * i``, read in the wave's address space. A count above 16 is taken as 16. SGPR numbers wrap modulo 128, and table and descriptor addresses wrap modulo 2\ :sup:`48`. The block reads only the halves of the table that hold entries, with one lookup each.

========== =========================================
entry bits field
========== =========================================
[45:0]     descriptor address [47:2] (dword aligned)
[48:46]    dword count minus one (1 to 8 dwords)
[55:49]    first SGPR
[63:56]    ignored
========== =========================================

Entry ``i`` asks for the dwords at descriptor address ``a`` to ``a + n - 1`` (dword addresses) to be written to SGPRs ``s`` to ``s + n - 1``. The dwords may cross a half-line and a line boundary. For every half-line that an entry touches, the block sends one launch preload on preload port ``wave[0]`` (``launch_req_wave`` bit 0). Its lanes 0 up to the number of the entry's dwords in that half carry those dwords in address order, its mask has exactly those low bits set, its SGPR is the SGPR of lane 0 and its wave is the wave tag. Only ``err`` tells whether the data is good.

The launch preloads of one wave come in no fixed order, and scalar-load responses can interleave with them on a port. After the last launch preload of a wave has been accepted, the wave's grant is offered. ``launch_grant_err`` is 1 when any launch preload of the wave had ``err`` set, or when a table read of the wave failed. The entries of a failed table read (the four entries of that half of the table) give no fetches and no preloads. A wave with no entries, or whose entries all failed, is granted with no preload.

Grants come in the release order given below. Each grant answers exactly one launched wave, and carries its tag and its error bit, so a testbench matches grants with launches by tag. A wave is granted only after its table has been read, every line that its entries touch has been in the cache, and its launch preloads have all been accepted. The block holds at most 32 waves between the launch request handshake and the grant handshake, and at most 128 preload entries. A wave's slot and entries are freed at its grant handshake. ``launch_req_ready`` depends on the block's state only, never on the request. The block may hold an accepted request inside until a slot and ``2 * count`` entries are free. Wave tags need not be unique: two waves in flight may have the same tag.

A wave is ready once its table has been read and every line that its entries touch has been in the cache. Ready waves are released one a cycle, oldest first, and released waves start their launch preloads and are granted in release order. A wave's launch preloads start only after every launch preload of the previous wave on the same preload port has been accepted. While a grant waits for ``launch_grant_ready``, later waves' launch preloads may go on or wait. A wave that became ready in an earlier cycle is older than one that became ready later, and of two waves that became ready in the same cycle the one launched first is older. The release follows the completion of the wave's last line without delay. While no other lookup, fill or launch is in flight, the preload ports are ready and none of the wave's lines has been evicted since it was fetched, the first launch preload of a wave that waited for a fill is offered exactly 22 cycles after the fill return that brought its last line, counting the cycle in which ``fill_rsp_valid`` is sampled high as 0. This holds for every wave slot, and also when the wave's last fetch was held back by a full bank while its table was read.

Fill request and return
~~~~~~~~~~~~~~~~~~~~~~~

=============== === =================================================
port            dir description
=============== === =================================================
fill_req_valid  out fill request valid
fill_req_ready  in  fill request accepted
fill_req_addr   out [47:6] line address
fill_req_vmid   out [3:0] address space of the line
fill_req_id     out [4:0] identifier, returned with the fill
fill_rsp_valid  in  fill return valid; one credit is used
fill_rsp_id     in  [4:0] identifier of the request being answered
fill_rsp_data   in  [511:0] the line, byte 0 in [7:0]
fill_rsp_err    in  the L2 could not read the line
fill_rsp_credit out one pulse for each fill return buffer entry freed
=============== === =================================================

A miss sends one fill request for its line. ``fill_req_id`` is ``{1'b0, bank, mshr}``, where the bank is ``addr[7:6]`` and the MSHR is 0 to 3. At most one request with a given identifier is outstanding, and at most one request for a given line and VMID is outstanding in the block. Bit 4 of the identifier is always 0 in requests and is ignored in returns.

The L2 answers each request exactly once, in any order and after any delay. It may send a fill only while it holds a credit. Both sides leave reset with the L2 holding two credits. Each fill return uses one credit, and the block returns it with a one-cycle pulse on ``fill_rsp_credit`` when that return leaves its buffer for the bank. The block can hold a return in its buffer, keeping the credit, while the bank cannot take it yet.

A return with ``fill_rsp_err`` set installs the line as poisoned. Every read of a poisoned line (scalar load, table read, launch preload) returns ``err`` 1 until the line is evicted or invalidated, and counts only in ``POISON_COUNT``. A fetch of a poisoned line completes normally.

Control registers
-----------------

The AXI4-Lite slave has a 12-bit byte address and 32-bit data. It accepts one write and one read at a time. A write takes its address and data in either order, applies ``axi_wstrb`` byte by byte, and then answers on the B channel. Reads and writes are independent. Address bits [1:0] are ignored. An address that is not in the map answers SLVERR (2) and has no effect, and all others answer OKAY (0).

====== =================== ====== =====================================================================
offset name                access fields
====== =================== ====== =====================================================================
0x000  ID                  RO     32'h4450_4301
0x004  CTRL                RW     [0] INVALIDATE: write 1 to start invalidate-all, reads 0. [1]
                                  CLEAR_COUNTERS: write 1 to clear every counter, reads 0
0x008  STATUS              RO     [0] BUSY: invalidate-all in progress. [1] CORE_RESET: the core domain
                                  is in reset
0x00C  ERR_INJECT          RW     [0] TAG, [1] DATA, [2] CHECK: arm one flipped bit in the next fill of
                                  the chosen bank; each bit reads 1 until used. [5:4] BANK
0x010  HIT_COUNT           RO     lookups that hit at their first tag read
0x014  MISS_COUNT          RO     lookups that missed at their first tag read
0x018  FILL_COUNT          RO     lines installed
0x01C  CORRECTED_COUNT     RO     reads with a corrected single-bit error, and tags found with one bit
                                  flipped
0x020  UNCORRECTABLE_COUNT RO     reads with an uncorrectable error in the SRAMs, and tags found with
                                  two bits flipped
0x024  POISON_COUNT        RO     reads of poisoned lines
0x028  ERR_ADDR_LO         RO     [31:6] line address [31:6] of the last counted error; [5:0] read 0
0x02C  ERR_ADDR_HI         RO     [15:0] line address [47:32] of the last counted error
====== =================== ====== =====================================================================

Counters are 32 bits, wrap, and are cleared by the core reset and by ``CTRL.CLEAR_COUNTERS``, which wins over an increment in the same cycle. The clear takes effect by the write's B handshake, so a counter read issued after that handshake reads the cleared value. Every lookup counts once in ``HIT_COUNT`` or ``MISS_COUNT``, at its first tag read. A lookup is a scalar load, a table read, a fetch or a launch preload. Replays are not counted, and a lookup that hits but must be replayed because its line's data is being written counts as a hit. ``ERR_ADDR`` holds the line address of the lookup that counted the last corrected, uncorrectable or poison read, or found the last tag error, and reads 0 after the core reset. When several are counted in one cycle it takes the lowest bank's, and within a bank the one of the later pipeline stage. A read of a register and a write of it in the same cycle see the register as before the write.

Invalidate-all
~~~~~~~~~~~~~~

Writing ``CTRL.INVALIDATE`` sets ``STATUS.BUSY``, and the write's B response is sent only once it is set, so a STATUS read issued after the B handshake sees the invalidate. Each bank then accepts no new lookup, finishes the lookups it holds, waits until every MSHR has retired and its fill write buffer is empty, and clears its valid bits. ``STATUS.BUSY`` falls when every bank has done so. Ports may hold ready low meanwhile. A lookup accepted after ``STATUS.BUSY`` has been read as 0 returns data from a fill requested after the last invalidate written. A lookup accepted before may return the old data or the new. An invalidate written while busy is merged with the one in progress.

Error injection
~~~~~~~~~~~~~~~

An armed injection applies to the next fill that the chosen bank installs, and is then disarmed, so one arming gives exactly one flipped bit. The armed bits are kept in the core domain and read back through ``ERR_INJECT``. TAG flips bit 0 of the stored tag codeword of that way. DATA flips bit 0 of dword 0 of the line. CHECK flips bit 0 of the check byte of the line's first 64-bit granule. Each flip is a single-bit error:

- A DATA or CHECK flip is corrected on every read of half 0 of the line, which returns good data with ``err`` 0, and counts one corrected error per read.
- A TAG flip makes that way miss. The first lookup of the set that reads the tag while the way is valid finds the error, counts one corrected error and clears the way's valid bit, and the line is fetched again. Lookups that read the tag after that count nothing.
- DATA and CHECK armed together give a double error in granule 0. Every read of half 0 of the line then returns ``err`` 1 and counts one uncorrectable error.

Arming while the bank installs no fill leaves the bits set until a fill comes. Writing 0 to an armed bit disarms it.

Scan test
---------

With ``test_mode`` 1 and ``scan_en`` 1, each ``scan_in[i]`` shifts through chain ``i`` to ``scan_out[i]`` on ``clk``, at most 100 MHz. Every chain holds at most 250 flops. The chains are built from scan flops that store the inverse of their input, so a chain of ``k`` flops passes its input to its output inverted when ``k`` is odd. The chain lengths and polarities are written to the build folder by the flow.
