======================
Pauraque-IFU interface
======================

Pauraque-IFU takes a redirect address on its west edge and from then on fetches sequentially. It
sends the decoded ops on its south edge, at most six a cycle, into four integer, four
floating-point and two branch slots, and it takes back one credit for every queue entry that the
core frees. Lines come from the L2 on the north edge, and an AXI4-Lite slave on the east edge holds
the control, status and event registers. This document gives what is seen at those ports and at
the partition ports, in enough detail to verify the unit from them. The operation behind it is
described in the specification.

Every port is sampled at the rising edge of ``clk``, except the AXI4-Lite port, which is sampled at
the rising edge of ``axi_clk``. A valid and ready pair transfers at an edge where both are high.
The sender raises valid without waiting for ready, and holds valid and its payload stable until the
transfer.

Top ports
=========

Redirect (west)
---------------

=================  =====  ======  ========================================================================
Port               Dir    Bits    Meaning
=================  =====  ======  ========================================================================
``redir_valid``    in     1       a redirect is taken at every edge at which this is high, outside a
                                  core reset
``redir_addr``     in     64      byte address of the first instruction, of which bits 1:0 are not used,
                                  and any of bits 63:43 set gives an access fault
=================  =====  ======  ========================================================================

A redirect has no ready and is never refused. From the redirect on, the unit fetches the
instructions at ascending addresses without end. Fetch has no branch prediction, so the core sends a
new redirect whenever the stream must change. After the last line of the 43-bit range, fetch goes on
at line 0 without an access fault, so the core must redirect, or fault a pc at or above 2^43 itself.

Miss request and refill (north)
-------------------------------

=================  =====  ======  ========================================================================
Port               Dir    Bits    Meaning
=================  =====  ======  ========================================================================
``miss_valid``     out    1       a line is requested
``miss_addr``      out    38      line address, physical address bits 42:5
``miss_way``       out    2       way that the line will be written into
``miss_ready``     in     1       the L2 takes the request
``refill_valid``   in     1       a line is returned
``refill_data``    in     256     the line, with the instruction of slot k in bits 32k+31:32k
``refill_set``     in     8       ``miss_addr[12:5]`` of the request
``refill_way``     in     2       ``miss_way`` of the request
``refill_ready``   out    1       the unit takes the line
=================  =====  ======  ========================================================================

The unit has at most two requests outstanding. The L2 returns exactly one refill for every request
it takes, in any order, with the set and way that the request carried. A refill that matches no
outstanding request is taken and dropped.

A line that is to be requested takes one of the two miss entries in one ``clk`` cycle, which is also
the cycle in which a parity error of the line is counted (section Registers, ``PARITY_COUNT``),
except that when L and L+1 both have bad tags at one compare, L+1's error is counted one cycle
later. With a group's edges numbered as in the specification (section Pipeline), from the edge that
samples the redirect for the redirect's own group, that is the way-select cycle, which ends at edge
3, for a line that misses at the compare, and the cycle after the decode cycle, which ends at edge
5, for the line of a group dropped for an instruction parity error. A line that finds no entry it
can take then takes one when a replay of its group finds it again, at edges that the top ports do
not show.
Requests go out one at a time, in the order in which their lines took entries, L before L+1 when
both take one in the same cycle. Outside a core reset, a line whose entry is taken in the cycle that
ends at edge t is first seen on ``miss_valid``, with its ``miss_addr`` and ``miss_way``, at edge
t+2, or at edge h+1 if the request ahead of it transfers at an edge h later than t+1. This holds
whether ``miss_ready`` is high or low, which decides only when a request that is seen transfers. For
the redirect's own group, outside an invalidation walk, with no write-back under way in the cycle
that samples the redirect (first row of the table below) and no request outstanding, the ports show
the following.

==========================================  ====================  ================================
Line                                        Entry taken in the    First seen on ``miss_valid``
                                            cycle that ends at
==========================================  ====================  ================================
L, or L+1 alone, missing at the compare     edge 3                edge 5
L+1, when L misses at the same compare      edge 3                the edge after L's request
                                                                  transfers, edge 6 at the earliest
line of a slot with a parity error          edge 5                edge 7
==========================================  ====================  ================================

The rule and these figures hold for every release from 1.0.1 on.

A group whose line misses waits for the refills it needs, and no group is issued while it waits, so
``GROUPS`` does not change. A line that finds both entries in use waits until one of them frees, and
a line that finds every enabled way of its set promised waits until an entry of that set frees. Once
its waits end the group is issued again as a replay. A redirect ends the wait at once, and a wait on
a miss that an invalidation walk made stale ends with the walk.

``refill_ready`` is low only while a line waits in the refill input register. A line leaves the
register in the cycle in which its write-back starts, which is the cycle before its ``rf_valid``
cycle, so ``refill_ready`` is high again in the ``rf_valid`` cycle.

A redirect does not lower ``refill_ready`` by itself. Its group drives ``fa_valid`` in the cycle
after the edge that samples ``redir_valid``, and no write-back starts in the cycle that samples it,
because the refill's read would fall on that group's read. A write-back already under way (its
``rf_valid`` high in the cycle that samples the redirect) delays the group by one cycle, which uses
the spare edge of the 8-edge bound, so a refill that has not started yields to the redirect for
that one cycle only. With edge 0 the edge that samples ``redir_valid``, and outside an invalidation
walk, a line that waits in the input register, or is taken at edge 0, is handled as follows.

============================================  =================  =================  ====================
Cycle that ends at edge 0                     Group's            Line's             ``refill_ready``
                                              ``fa_valid``       ``rf_valid``       high again
============================================  =================  =================  ====================
no ``rf_valid``                               edge 1             edge 2             edge 2
``rf_valid`` high, write-back under way       edge 2             edge 3             edge 3
============================================  =================  =================  ====================

Each entry names the edge that ends the cycle, so in the first row the L2 can hand over the next
line at edge 2. A line that matches no live request is dropped in the cycle after it is taken,
redirect or not. When the redirect's first line hits, or the redirect gives an access fault, its
first op is sampled at edge 7 in the first row and at edge 8 in the second.

Dispatch slots and credits (south)
----------------------------------

==================  =====  ======  =======================================================================
Port                Dir    Bits    Meaning
==================  =====  ======  =======================================================================
``disp_int_valid``  out    4       integer slot k holds an op
``disp_int_op``     out    440     op of integer slot k in bits 110k+109:110k
``disp_fp_valid``   out    4       floating-point slot k holds an op
``disp_fp_op``      out    440     op of floating-point slot k in bits 110k+109:110k
``disp_br_valid``   out    2       branch slot k holds an op
``disp_br_op``      out    220     op of branch slot k in bits 110k+109:110k
``credit_int``      in     3       integer queue entries freed in this cycle
``credit_fp``       in     3       floating-point queue entries freed in this cycle
``credit_br``       in     2       branch queue entries freed in this cycle
==================  =====  ======  =======================================================================

The slots are output registers. Every op whose valid bit is high after an edge is dispatched at that
edge, and the receiver takes it at the next edge. There is no ready, because the credits are the
flow control. The op bits of a slot whose valid bit is low are not defined.

The ops of one edge are a consecutive run of the program with the empty ops left out. Within a
class, slot k holds the k-th op of that class in program order, so slot k is used only when slots 0
to k-1 of the class are. Ops of a later edge are younger than those of an earlier one.

The unit keeps a credit counter per queue, which starts at the queue depth (16 integer,
16 floating-point, 8 branch) and never exceeds it. A credit returned in the cycle ending at edge t
can first be used by an op dispatched at edge t+2. The core must never return more entries than
were dispatched to that queue.

AXI4-Lite (east)
----------------

The slave has a 12-bit address and 32-bit data and runs on ``axi_clk``. Its ports are the standard
AXI4-Lite slave set: ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``,
``s_axi_awprot[2:0]``, ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``,
``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.

=================  =====  ======  ========================================================================
Port               Dir    Bits    Meaning
=================  =====  ======  ========================================================================
``s_axi_aresetn``  in     1       AXI reset, active low, synchronous to ``axi_clk``
``axi_phase``      out    1       high in every ``clk`` cycle that ends with a rising edge of ``axi_clk``
=================  =====  ======  ========================================================================

Clock, reset and test
---------------------

=================  =====  ======  ========================================================================
Port               Dir    Bits    Meaning
=================  =====  ======  ========================================================================
``clk``            in     1       core clock, 850 MHz in ``func``, 100 MHz in ``shift``
``rst_n``          in     1       core reset, active low, synchronous to ``clk``
``scan_en``        in     1       scan shift enable, low in ``func``
``test_mode``      in     1       test mode, low in ``func``
``scan_in``        in     12      chain inputs
``scan_out``       out    12      chain outputs
=================  =====  ======  ========================================================================

Chains 0 and 1 are the top's own, slice s has chains 2s+2 and 2s+3, and the dispatch partition has
chains 10 and 11.

Partition ports
===============

Fetch slice
-----------

Slice s holds banks and columns 2s and 2s+1, which it calls local columns 0 and 1.

=================  =====  ======  ========================================================================
Port               Dir    Bits    Meaning
=================  =====  ======  ========================================================================
``slice_id``       in     2       s, tied at the top
``fa_valid``       in     1       a group is in the address stage
``fa_offset``      in     3       the group's offset, A[4:2]
``fa_row_l``       in     8       index(L), read by banks k >= offset
``fa_row_n``       in     8       index(L+1), read by banks k < offset
``hit_valid``      in     1       the group now in the way-select stage is delivered
``hit_way_l``      in     4       one-hot way of L, or zero (see Hit-way encoding)
``hit_way_n``      in     4       one-hot way of L+1, or zero
``rf_valid``       in     1       refill write, high for one cycle
``rf_set``         in     8       set to write
``rf_way``         in     2       way to write
``rf_data``        in     80      slot word of bank 2s in bits 39:0, of bank 2s+1 in bits 79:40
``col_valid``      out    2       local column j sends its head
``col_op``         out    220     head op of local column j in bits 110j+109:110j
``col_pop``        in     2       dispatch takes local column j's window head in this cycle
``buf_free``       out    4       rows free in both columns after the current edge, the smaller count
``perr``           out    2       bank j holds a delivered, non-empty slot with a parity error, in the
                                  decode cycle
``grp_drop``       in     1       drop the group in the decode stage
``flush``          in     1       one-cycle flush
=================  =====  ======  ========================================================================

A column sends its head when it holds an op and its window credit allows. The credit is 2 after a
reset or a flush, falls by one for every op sent, and rises by one for every ``col_pop``, which the
slice registers and counts in its very next send decision. An op written into an empty column is on
``col_op`` in the cycle right after the write edge. A row is free once its op has left on the column
bus, and ``buf_free`` is a register that counts the writes and sends of the current edge.

``grp_drop`` is the OR of the eight ``perr`` bits in the same cycle. It stops the column writes of
the group at edge 4, and the load of the next group into the slot registers at that edge.

The clock, reset and test ports are ``clk``, ``rst_n``, ``scan_en``, ``test_mode``,
``scan_in[1:0]`` and ``scan_out[1:0]``. Every slice pin faces the spine, and the slice has no
feedthroughs.

Dispatch partition
------------------

=================  =====  ======  ========================================================================
Port               Dir    Bits    Meaning
=================  =====  ======  ========================================================================
``col_valid``      in     8       column c sends its head
``col_op``         in     880     head op of column c = 2s + j in bits 110c+109:110c
``col_pop``        out    8       column c's window head is taken in this cycle (combinational)
``flush``          in     1       one-cycle flush
``flush_offset``   in     3       redirect address bits 4:2, the column of the oldest op
``disp_*``         out    1,110   the top's dispatch slot ports, connected straight through
``credit_*``       in     8       the top's credit ports, connected straight through
``disp_count``     out    3       non-empty ops loaded into the slot registers at the last edge
=================  =====  ======  ========================================================================

Dispatch raises ``col_pop[c]`` in the cycle it takes column c's window head, from the same logic
that selects the ops, and ``disp_count`` is registered with the slots. The clock, reset and test
ports are as in the slice.

After a core reset the oldest column is column 0, so ops that reach the window before the first
flush are taken from column 0 on. The top always flushes before its first group after a reset, and
the flush then sets the oldest column from ``flush_offset``.

Flush
-----

``flush`` is high for the one cycle after the edge that samples a redirect (the cycle that ends at
edge 1), and ``flush_offset`` carries the redirect's bits 4:2 in that cycle. At edge 1 the slices
drop every group at their read, select and decode stages, empty both columns, reset their window
credits to 2 and drop any registered ``col_pop``. The new group on ``fa_*`` in that same cycle is
captured as usual. Dispatch empties its window, loads its oldest-column pointer from
``flush_offset`` and loads no slot register at edge 1, so every ``disp_*_valid`` is low after edge
1. The queue credit counters are not touched.

Dispatch takes no window head in the flush cycle and holds every ``col_pop`` bit low in it. A slice
ignores ``col_pop`` in the flush cycle, so each of its columns has a window credit of exactly 2
after edge 1.

Hit-way encoding
----------------

The top drives the hit-way broadcast in the way-select cycle (the cycle that ends at edge 3 of a
group). Bank k uses ``hit_way_l`` when k is at least the offset and ``hit_way_n`` otherwise. An
all-zero field means that its line is not delivered, and a slot whose selected way is all zero is
an empty slot. The one exception is the access-fault group, in which both fields are zero.

===============  ==============  ==============  ==================================================================
``hit_valid``    ``hit_way_l``   ``hit_way_n``   Group
===============  ==============  ==============  ==================================================================
0                any             any             not delivered, nothing is written
1                one-hot         one-hot         every slot delivered
1                one-hot         0000            slots from L delivered, slots below the offset empty (with offset
                                                 0 this is the whole group)
1                0000            one-hot         replay of a partial group, slots below the offset delivered from
                                                 L+1, slots from the offset up empty
1                0000            0000            access-fault group, whose slot at the offset carries the fault
                                                 op while every other slot is empty
===============  ==============  ==============  ==================================================================

A group is written whole, one entry into every column at the shared tail row, empty slots included.

Decoded op
==========

An op is ``OP_BITS`` = 110 bits wide, the packed ``op_t`` of ``ifu_pkg``. The fields from bit 109
down are as follows.

=========  ==================  =====================================================================
Bits       Field               Meaning
=========  ==================  =====================================================================
109        ``call``            ``jal`` or ``jalr`` with rd 1 or 5
108        ``ret``             ``jalr`` with rd 0 and rs1 1 or 5
107        ``fp_mem``          floating-point load or store
106        ``auipc``           AUIPC
105        ``lui``             LUI
104        ``mem_unsigned``    unsigned integer load
103:102    ``mem_size``        access size, funct3[1:0], for loads, stores and AMOs
101        ``csr``             CSR instruction
100        ``fma``             fused multiply-add
99         ``uses_imm``        ``imm`` is an operand
98         ``muldiv``          M-extension instruction
97         ``word``            32-bit operation (OP-IMM-32, OP-32)
96         ``amo``             A-extension instruction
95         ``fence``           FENCE or FENCE.I
94         ``system``          SYSTEM major opcode
93         ``jalr``            JALR
92         ``jal``             JAL
91         ``branch``          conditional branch
90         ``store``           integer or floating-point store
89         ``load``            integer or floating-point load
88:82      ``funct7``          instr[31:25]
81:79      ``funct3``          instr[14:12]
78:74      ``opcode``          instr[6:2]
73         ``rs3_valid``       rs3 is read
72         ``rs2_fp``          rs2 is a floating-point register
71         ``rs2_valid``       rs2 is read
70         ``rs1_fp``          rs1 is a floating-point register
69         ``rs1_valid``       rs1 is read
68         ``rd_fp``           rd is a floating-point register
67         ``rd_valid``        rd is written
66:62      ``rs3``             instr[31:27]
61:57      ``rs2``             instr[24:20]
56:52      ``rs1``             instr[19:15]
51:47      ``rd``              instr[11:7]
46:15      ``imm``             immediate, by format
14:4       ``pc``              address bits 12:2 of the instruction (row and bank)
3          ``illegal``         not a legal encoding
2          ``fault``           access fault
1:0        ``op_class``        0 integer, 1 floating-point, 2 branch, 3 empty
=========  ==================  =====================================================================

Kinds of op
-----------

=============  ==================================================================================
Kind           Contents
=============  ==================================================================================
Empty          ``op_class`` = 3, every other bit 0
Fault          ``op_class`` = 0, ``fault`` = 1, ``pc`` = redirect address bits 12:2, every other
               bit 0
Illegal        ``op_class`` = 0, ``illegal`` = 1, ``pc`` and the raw fields, every other bit 0
Legal          ``op_class`` from the predecode class, the raw fields, ``imm`` and the flags below
=============  ==================================================================================

The raw fields (``rd``, ``rs1``, ``rs2``, ``rs3``, ``opcode``, ``funct3`` and ``funct7``) are always
taken from their fixed instruction bits, whatever the format. For a legal op, ``op_class`` is 2 for
BRANCH, JAL and JALR, 1 for MADD, MSUB, NMSUB, NMADD and OP-FP, and 0 for every other major
opcode. Every flag that the tables do not set for an instruction is 0. The register flags (bits
73:67) do not depend on the register numbers, so x0 gets them too.

Immediate
---------

===========================================================  ================================================  ============
Major opcodes                                                ``imm``                                           ``uses_imm``
===========================================================  ================================================  ============
LOAD, LOAD-FP, OP-IMM, OP-IMM-32, JALR, MISC-MEM             sext(instr[31:20])                                1
SYSTEM                                                       zero-extended instr[31:20]                        1
STORE, STORE-FP                                              sext({instr[31:25], instr[11:7]})                 1
BRANCH                                                       sext({instr[31], instr[7], instr[30:25],          1
                                                             instr[11:8], 0})
LUI, AUIPC                                                   {instr[31:12], 12'b0}                             1
JAL                                                          sext({instr[31], instr[19:12], instr[20],         1
                                                             instr[30:21], 0})
OP, OP-32, AMO, MADD, MSUB, NMSUB, NMADD, OP-FP              0                                                 0
===========================================================  ================================================  ============

Legal encodings
---------------

The legal set is RV64IMAFD with Zicsr and Zifencei, plus ECALL, EBREAK, SRET, MRET, WFI and
SFENCE.VMA. Every encoding not listed here is illegal, and so is every major opcode whose
predecode class is ``PD_ILLEGAL``. In the table, funct5 is instr[31:27] and fmt is instr[26:25].

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Major opcode
     - Legal when
     - Flags
   * - LOAD
     - funct3 is not 7
     - ``rd_valid``, ``rs1_valid``, ``load``, ``mem_size`` = funct3[1:0], ``mem_unsigned`` =
       funct3[2]
   * - LOAD-FP
     - funct3 is 2 or 3
     - ``rd_valid``, ``rd_fp``, ``rs1_valid``, ``load``, ``fp_mem``, ``mem_size``
   * - MISC-MEM
     - funct3 is 0 or 1
     - ``fence``
   * - OP-IMM
     - * funct3 0, 2, 3, 4, 6 or 7
       * funct3 1 with instr[31:26] = 000000
       * funct3 5 with instr[31:26] = 000000 or 010000
     - ``rd_valid``, ``rs1_valid``
   * - AUIPC
     - always
     - ``rd_valid``, ``auipc``
   * - LUI
     - always
     - ``rd_valid``, ``lui``
   * - OP-IMM-32
     - * funct3 0
       * funct3 1 with funct7 = 0000000
       * funct3 5 with funct7 = 0000000 or 0100000
     - ``rd_valid``, ``rs1_valid``, ``word``
   * - STORE
     - funct3 is 0 to 3
     - ``rs1_valid``, ``rs2_valid``, ``store``, ``mem_size``
   * - STORE-FP
     - funct3 is 2 or 3
     - ``rs1_valid``, ``rs2_valid``, ``rs2_fp``, ``store``, ``fp_mem``, ``mem_size``
   * - AMO
     - funct3 is 2 or 3, and funct5 is 00010 (LR, with rs2 = 0), 00011, 00001, 00000, 00100,
       01100, 01000, 10000, 10100, 11000 or 11100
     - ``rd_valid``, ``rs1_valid``, ``rs2_valid`` (not for LR), ``amo``, ``mem_size``
   * - OP
     - * funct7 0000000 with any funct3
       * funct7 0100000 with funct3 0 or 5
       * funct7 0000001 with any funct3
     - ``rd_valid``, ``rs1_valid``, ``rs2_valid``, and ``muldiv`` for funct7 0000001
   * - OP-32
     - * funct7 0000000 with funct3 0, 1 or 5
       * funct7 0100000 with funct3 0 or 5
       * funct7 0000001 with funct3 0, 4, 5, 6 or 7
     - ``rd_valid``, ``rs1_valid``, ``rs2_valid``, ``word``, and ``muldiv`` for funct7 0000001
   * - MADD, MSUB, NMSUB, NMADD
     - fmt is 00 or 01, and funct3 is 0 to 4 or 7
     - ``rd_valid``, ``rd_fp``, ``rs1_valid``, ``rs1_fp``, ``rs2_valid``, ``rs2_fp``,
       ``rs3_valid``, ``fma``
   * - OP-FP
     - fmt is 00 or 01, and the funct5 rule in the next table holds
     - ``rd_valid``, ``rs1_valid``, and the register kinds in the next table
   * - BRANCH
     - funct3 is 0, 1, 4, 5, 6 or 7
     - ``rs1_valid``, ``rs2_valid``, ``branch``
   * - JALR
     - funct3 is 0
     - ``rd_valid``, ``rs1_valid``, ``jalr``
   * - JAL
     - always
     - ``rd_valid``, ``jal``
   * - SYSTEM
     - * funct3 0 with the whole word 0x00000073 (ECALL), 0x00100073 (EBREAK), 0x10200073 (SRET),
         0x30200073 (MRET) or 0x10500073 (WFI)
       * funct3 0 with funct7 0001001 and rd 0 (SFENCE.VMA)
       * funct3 1, 2, 3, 5, 6 or 7 (CSR)
     - ``system`` for all. SFENCE.VMA adds ``rs1_valid`` and ``rs2_valid``. funct3 1 to 3 add
       ``csr``, ``rd_valid`` and ``rs1_valid``, and funct3 5 to 7 add ``csr`` and ``rd_valid``

In OP-FP, "rm legal" means funct3 is 0 to 4 or 7. A register marked fp has its ``_fp`` flag set,
one marked int has it clear, and ``rs2_valid`` is set only where rs2 is listed.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - funct5
     - Instructions
     - Legal when, and register kinds
   * - 00000 to 00011
     - FADD, FSUB, FMUL, FDIV
     - rm legal. rd fp, rs1 fp, rs2 fp
   * - 01011
     - FSQRT
     - rs2 = 0, rm legal. rd fp, rs1 fp
   * - 00100
     - FSGNJ, FSGNJN, FSGNJX
     - funct3 is 0, 1 or 2. rd fp, rs1 fp, rs2 fp
   * - 00101
     - FMIN, FMAX
     - funct3 is 0 or 1. rd fp, rs1 fp, rs2 fp
   * - 01000
     - FCVT.S.D, FCVT.D.S
     - fmt 00 with rs2 = 1, or fmt 01 with rs2 = 0, rm legal. rd fp, rs1 fp
   * - 10100
     - FLE, FLT, FEQ
     - funct3 is 0, 1 or 2. rd int, rs1 fp, rs2 fp
   * - 11100
     - FMV.X.W, FMV.X.D, FCLASS
     - rs2 = 0 and funct3 is 0 or 1. rd int, rs1 fp
   * - 11000
     - FCVT to integer
     - rs2 is 0 to 3, rm legal. rd int, rs1 fp
   * - 11010
     - FCVT from integer
     - rs2 is 0 to 3, rm legal. rd fp, rs1 int
   * - 11110
     - FMV.W.X, FMV.D.X
     - rs2 = 0 and funct3 = 0. rd fp, rs1 int

Stored words
============

Slot word and predecode
-----------------------

Each instruction is stored with seven predecode bits and a parity bit, made at fill.

=========  ================  ==================================================================
Bits       Field             Meaning
=========  ================  ==================================================================
39         ``parity``        XOR of bits 38:0, so that the 40 bits XOR to zero when good
38:34      ``pd_opcode``     instr[6:2]
33:32      ``pd_class``      0 ``PD_INT``, 1 ``PD_FP``, 2 ``PD_BR``, 3 ``PD_ILLEGAL``
31:0       ``instr``         the instruction
=========  ================  ==================================================================

==============  ===================================================================================
Class           Major opcodes (instr[6:0])
==============  ===================================================================================
``PD_BR``       BRANCH 1100011, JAL 1101111, JALR 1100111
``PD_FP``       MADD 1000011, MSUB 1000111, NMSUB 1001011, NMADD 1001111, OP-FP 1010011
``PD_INT``      LOAD 0000011, LOAD-FP 0000111, MISC-MEM 0001111, OP-IMM 0010011, AUIPC 0010111,
                OP-IMM-32 0011011, STORE 0100011, STORE-FP 0100111, AMO 0101111, OP 0110011,
                LUI 0110111, OP-32 0111011, SYSTEM 1110011
``PD_ILLEGAL``  every other value, including every value whose bits 1:0 are not 11
==============  ===================================================================================

For example, ``addi a0, a0, 10`` (0x00A50513) has class ``PD_INT`` and predecode opcode 00100, its 39
bits hold ten ones, and its slot word is 40'h10_00A5_0513.

A slot reads with a parity error when its 40 bits do not XOR to zero.

Macro words
-----------

=======================================  ===============================================================
Macro                                    Word
=======================================  ===============================================================
bank ``u_sram_way01`` (256x64)           way 0 instruction in bits 31:0, way 1 in bits 63:32
bank ``u_sram_way23`` (256x64)           way 2 instruction in bits 31:0, way 3 in bits 63:32
bank ``u_sram_predecode`` (256x32)       way w's {parity, pd_opcode, pd_class} in bits 8w+7:8w
tag ``u_sram_even01``, ``u_sram_odd01``  way 0 tag entry in bits 31:0, way 1 in bits 63:32
tag ``u_sram_even23``, ``u_sram_odd23``  way 2 tag entry in bits 31:0, way 3 in bits 63:32
=======================================  ===============================================================

Bank macros are addressed by the set. Tag macros are addressed by set bits 7:1, with even sets in
the ``even`` macros and odd sets in the ``odd`` ones.

Tag entry
---------

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
31         parity      XOR of bits 30:0
30         valid       the way holds a line
29:0       tag         physical address bits 42:13
=========  ==========  ===================================================

A tag entry reads with a parity error when its 32 bits do not XOR to zero. That is checked on every
enabled way read, valid or not, and a way with a bad tag never hits. An all-zero entry, as the walk
writes it, is invalid and has good parity.

Registers
=========

The AXI4-Lite registers are 32 bits wide. Bits not listed read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 20 18 52

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - [31:8] 0x494655 (ASCII "IFU"), [7:4] base-layer release, [3:0] metal revision; 0x49465540
       in release 2.1
   * - 0x004
     - ``CTRL``
     - RW
     - [3:0] ``way_disable``, reset 0
   * - 0x008
     - ``INVALIDATE``
     - WO
     - writing bit 0 set starts an invalidation walk, reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] walk running, [2:1] miss table entries in use, [3] fetch idle
   * - 0x010
     - ``PARITY_INJECT``
     - RW
     - [0] arm an instruction fault, [3:1] its slot, [4] arm a tag fault
   * - 0x014
     - ``PARITY_LOG``
     - RO, write clears
     - first error: [0] valid, [1] kind (0 instruction, 1 tag), [4:2] slot, [6:5] way, [14:7] set,
       [15] overflow
   * - 0x018
     - ``PARITY_COUNT``
     - RO, write clears
     - parity errors handled
   * - 0x020
     - ``GROUPS``
     - RO, write clears
     - groups issued, replays and access-fault groups included
   * - 0x024
     - ``DISPATCHED``
     - RO, write clears
     - ops dispatched, the sum of ``disp_count``
   * - 0x028
     - ``MISSES``
     - RO, write clears
     - miss requests sent, counted at the transfer
   * - 0x02C
     - ``REDIRECTS``
     - RO, write clears
     - redirects taken
   * - 0x030
     - ``HOLD_CYCLES``
     - RO, write clears
     - cycles in which the buffer-room rule held fetch
   * - 0x034
     - ``WRITTEN``
     - RO, write clears
     - non-empty ops written into the buffer, the access-fault op included, counted at edge 4
       after ``grp_drop``

Access rules:

* A read of any other offset returns 0 with SLVERR, and a write to one is answered SLVERR.
* A write to a read-only register (``ID``, ``STATUS``) is ignored and answered OKAY.
* Every accepted write applies the whole word, whatever ``s_axi_wstrb`` holds. ``s_axi_awprot`` and
  ``s_axi_arprot`` are not used.
* Address bits 1:0 are ignored.
* Each channel has one transaction at a time. The write address and the write data may come in
  either order, and the next write is taken after the write response has transferred.
* A ready rises one ``axi_clk`` edge after the slave sees the valid, so every handshake takes two
  ``axi_clk`` edges. The read data is presented at the edge that takes the address, and the write
  response one edge after both address and data are taken.
* A write takes effect at the edge that presents its response, one ``axi_clk`` edge after the later
  of its address and data is taken. A read returns the register as it was before the edge that
  takes its address.
* A valid that is high at the edge at which its channel's previous response transfers is seen at
  that edge and taken at the next ``axi_clk`` edge.

``ID``
   Bits 7:4 give the base-layer release, which is 4 for release 2.1 (2 for release 2.0) and is a
   constant of the RTL.
   Bits 3:0 give the metal revision, which is 0 at every base-layer release. Each bit of the
   metal revision is driven by its own pair of a tie-high and a tie-low cell, of which only one is
   connected. A later release that changes metal only raises the field by one, by moving the
   connection of each bit that changes from one cell of its pair to the other, and adds, removes
   or moves no cell for it. The first such release after 2.1 reads 0x49465541. The field counts
   up to 15, so a sixteenth change after one set of base layers needs new base layers. A release
   with new base layers raises bits 7:4 and sets bits 3:0 back to 0.

   Releases 1.0 to 1.2.1 have no revision field and read 0x49465530. A base-layer release 3 with
   metal revision 0 would read the same value, so bits 7:4 never take the value 3: the base-layer
   release after 2 is 4.

``CTRL``
   A disabled way never hits and is never a victim. A write whose bits 3:0 are 1111 is answered
   SLVERR, whatever bits 31:4 hold, leaves the field unchanged and starts no walk. Every other
   write to ``CTRL`` is accepted and starts an invalidation walk, also when the value does not
   change.

``INVALIDATE``
   A write of 1 to bit 0, or an accepted write to ``CTRL``, that takes effect at edge w starts the
   walk in the ``clk`` cycle after w. A redirect sampled at edge w+1 or later waits for the walk,
   and one sampled at w itself may be fetched before the walk or wait for it. ``STATUS`` bit 0
   reads 1 from the read whose address is taken at the first ``axi_clk`` edge after w (edge w+2).
   The walk writes one row in every cycle from w+1 on, except in a cycle in which a refill's
   write-back that started before the walk writes the tags, so ``STATUS`` bit 0 is high for 128
   or 129 ``clk`` cycles. Edges here count ``clk`` edges.

``STATUS``
   Bit 3 is high while fetch has no stream to follow, that is from a core reset until the first
   redirect, the walk after the reset included, and after an access-fault group until the next
   redirect. Bits 2:1 count stale entries too.

``PARITY_INJECT``
   An armed fault is applied to the next refill that is written into the cache, by inverting the
   stored parity bit of the chosen slot or that of the tag entry. The register then reads 0. A
   refill that is dropped applies nothing. With both faults armed, the next fetch of the line finds
   the tag error first, so the line is refetched and the instruction error is never seen.

``PARITY_LOG``
   The log holds the first error handled since the AXI reset or since the register was last
   cleared. An error that finds bit 0 clear writes bits 14:0, with bit 0 set. An error that
   finds bit 0 set leaves bits 14:0 as they are and sets bit 15 (overflow), so software can tell
   whether the log names the only error since the clear. An accepted write of any value clears all
   16 bits and is answered OKAY. ``PARITY_COUNT`` still counts every error, logged or not.

   The slot field is defined for an instruction error only. The set and way are those of the
   failing line and way. A tag error is handled and logged only when the line being fetched
   misses, with the lowest bad way as the victim. While the line hits in another way, the bad way
   is passed over and nothing is logged.

   An error is counted in the ``clk`` cycle in which its line takes a miss entry, except that when L
   and L+1 both have bad tags at one compare, L+1 is counted one cycle later. The log runs on
   ``axi_clk``, which rises at every second rising edge of ``clk``, so the error reaches the log at
   the first rising edge of ``axi_clk`` after the ``clk`` edge that ends that cycle. That is one or
   two ``clk`` edges later, and it is called the error's hand-over edge below. Two errors counted in
   consecutive cycles have one hand-over edge if the first cycle ends with an ``axi_clk`` edge, and
   hand-over edges one ``axi_clk`` period apart if it does not.

   At each rising edge of ``axi_clk`` the log is updated in this order:

   #. If the edge samples ``s_axi_aresetn`` low, the log is cleared, and every error handed over at
      the edge is dropped.
   #. Otherwise a write to ``PARITY_LOG`` that takes effect at the edge clears the log.
   #. The errors handed over at the edge (none, one or two) are then applied in the order in which
      they were counted, each by the rule of the first paragraph.

   The new value is read from the next edge on. Section Where requests meet gives the outcomes
   that follow where a hand-over meets another error, a clear, a read or a reset.

   Releases 1.0 and 1.0.1 kept the last error: each error overwrote bits 14:0 at its hand-over
   edge, bit 15 read 0, and a write to ``PARITY_LOG`` was ignored and answered OKAY, as one to
   ``ID`` is. Releases 1.1 to 1.2.1 keep the first error as above. All of them read the same
   ``ID``, so no register tells release 1.0.1 from 1.1 to 1.2.1. From release 2.0 on, ``ID``
   gives the release.

``PARITY_COUNT``
   The count rises by one for every line that is requested again because of a parity error. The
   error is counted, and the log written, when its line takes a miss entry, and not when the error
   is found. Slot and tag errors are counted alike. An error found while its line cannot take an
   entry (the line is already requested, both entries are in use, a walk is running, or the
   failing way is promised to another miss) is neither counted nor logged. Its group waits and is
   replayed, and the error is counted when a replay finds it again and requests the line. The
   replay that follows the refill reads the rewritten line, so one error is counted once however
   often its group is replayed.

   =====================================================  =========================================
   Errors found                                           Count
   =====================================================  =========================================
   one or more failing slots of one line in a group       1
   failing slots of L and of L+1 in a group               2, L at the drop and L+1 at the replay's
                                                          drop
   bad tag on a line that misses                          1
   bad tag on a way while the line hits in another way    0
   bad tags on L and L+1 at one compare                   2, L in the compare cycle and L+1 one
                                                          cycle later, or at the replay if only one
                                                          entry is free
   the same error again, by a replay or a redirect,       0
   before the line's refill is written
   =====================================================  =========================================

   When two errors are counted one cycle apart and no clear or AXI reset acts between their
   hand-over edges, the log keeps the first and sets overflow.

Counters
   The counters are 32 bits and wrap. A write of any value clears the counter, and the clear may
   take two ``clk`` cycles, in which an event may or may not be counted. Each event is registered
   once before it is added. ``MISSES``, ``REDIRECTS``, ``HOLD_CYCLES``, ``WRITTEN`` and
   ``PARITY_COUNT`` show an event to a read whose address is taken two ``clk`` edges or more after
   the edge that ends the event's cycle (a request's transfer, a redirect's sampling edge), and
   ``GROUPS`` and ``DISPATCHED`` three edges or more after the edge that issues the group or loads
   the slots.

Where requests meet
===================

The unit decides every case below itself. Where the table says the order is free, a test must
accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Refill write against a fetch read of the same bank macros
     - The refill uses the macros for two cycles (read, then write) and no group reads them in
       those cycles. Sequential groups wait for a refill. A refill never starts in the cycle that
       samples a redirect. One already under way delays the redirect's first read by at most one
       cycle, so the first op is sampled at edge 8 at worst, and then no refill starts in the
       cycle after the redirect either (section Miss request and refill). A group
       whose rows were read before the write sees the old line in both tags and data, and one read
       after sees the new line.
   * - Tag write against a compare
     - A group whose tags were read before a refill's tag write is compared against the old tags.
       If it misses on the line just written, no request is sent, and the group waits and is
       replayed, and then it hits.
   * - Two misses in one set
     - The second miss never takes a way promised to the first. If no enabled way is left, it waits
       for the outstanding refill. The two refills may come back in either order, and each is
       written into its own way.
   * - A second miss on a line already requested
     - No request is sent. The group waits for the outstanding refill and is replayed.
   * - A miss while both entries are in use
     - No request is sent until an entry frees. The group waits and is replayed.
   * - Redirect during a miss
     - The redirect flushes as usual and its group is fetched at once. The outstanding miss is not
       cancelled, and its refill is written when it arrives. The group that waited for it is gone.
   * - Redirect during an invalidation walk
     - The redirect flushes as usual. Its group is issued when the walk ends, and the 8-cycle bound
       does not apply.
   * - Refill across an invalidation walk
     - Every miss outstanding when the walk starts, and every refill taken but not yet written, is
       stale. Stale refills are taken on ``refill_ready`` and dropped, and each frees its entry when
       it arrives. A fetch that waited on one replays after the walk. When the walk ends every tag
       is invalid.
   * - Walk requested during a walk
     - Whether it restarts the walk or is merged with it is free. Every tag is invalid when
       ``STATUS`` bit 0 falls.
   * - Group whose line L hits and L+1 misses
     - The group is delivered at once with the L+1 slots empty (``hit_way_n`` = 0000), and L+1
       is requested (once an entry is free, and not at all if it is already outstanding). After
       the refill the same group is replayed at the same address and offset with its L slots
       empty (``hit_way_l`` = 0000), and fetch continues at A+32. The first op of a redirect meets
       the 8-cycle bound.
   * - Two redirects within 7 edges
     - The second flushes the first's groups. Ops dispatched at or before the second redirect's
       edge stand, and the next op dispatched is the instruction at the second address.
   * - Parity error in the same cycle as a redirect
     - The redirect's group is unaffected. Whether the error is logged and counted and its line
       refetched is free.
   * - Credits returned while a counter is at zero
     - The return is registered, added at the next edge, and the waiting op is dispatched at the
       edge after that (t+2 for a return in the cycle ending at edge t). Ops behind it in program
       order wait with it.
   * - AXI read and write of the same register at the same edge
     - The order is free. The read returns the old or the new value.
   * - Arming ``PARITY_INJECT`` while a refill is being written, from the edge that takes the
       refill on ``refill_ready`` to the edge that writes it
     - Whether that refill or the next one takes the fault is free.
   * - An AXI reset that clears an armed ``PARITY_INJECT`` while a refill is being written, as in
       the case above
     - Whether that refill takes the fault is free. No later refill takes it.
   * - A core reset whose first edge is the edge that writes a refill that takes an armed fault
     - The refill is written and spends the fault. A read whose address is taken at e+1 still
       returns the fault armed, and reads from e+3 on return 0. The walk after the reset empties
       the line. A refill whose write comes after that edge is lost and keeps the fault armed.
   * - Two errors counted in consecutive ``clk`` cycles (bad tags on L and L+1 at one compare)
     - Into a cleared log, L is logged in bits 14:0 and L+1 sets overflow, whether the two share a
       hand-over edge or not. If L and L+1 share one, a read whose address is taken at it returns
       the log before both. If they do not, such a read at L+1's edge returns L with overflow 0.
       Into a log that holds an earlier error, bits 14:0 stay and overflow is set. A clear or an
       AXI reset that acts after L's hand-over edge and at or before L+1's leaves L+1 logged alone,
       with overflow 0. ``PARITY_COUNT`` rises by two in every case but the core reset.
   * - An error whose hand-over edge is the edge at which a write to ``PARITY_LOG`` takes effect
     - The clear acts first, and the error is then logged into the cleared log: after that edge
       the log reads the error with overflow 0, or with overflow 1 if a second error shares the
       hand-over edge. An error handed over at an earlier edge is cleared by the write.
   * - A read of ``PARITY_LOG`` whose address is taken at an error's hand-over edge, or at the edge
       at which a write to it takes effect
     - The read returns the log as it was before that edge, never the cleared or the new value.
       A read taken at a later edge returns the log as that edge's updates left it.
   * - A write to ``PARITY_COUNT`` and a handled error
     - The count is cleared as described under Counters. The log is not cleared.

Resets
======

Both resets are synchronous. A reset acts from the first edge of its clock that samples it low
until the first edge that samples it high, and no transfer takes place on the ports behind it in
that time.

Core reset alone
----------------

While ``rst_n`` is low and ``s_axi_aresetn`` is high:

=====================================  ===========================================================
Port or state                          During the core reset
=====================================  ===========================================================
``redir_valid``                        ignored
``miss_valid``, ``refill_ready``       low, and every outstanding miss is forgotten
``disp_*_valid``                       low
``credit_*``                           ignored, and the counters return to 16, 16 and 8
fetch, tags, buffer, window            all state reset
event counters                         cleared
``axi_phase``, ``axi_clk``             low and stopped, so no AXI transfer can complete
AXI outputs                            hold their values, as the AXI block is not in reset
AXI registers                          keep their values
=====================================  ===========================================================

After ``rst_n`` rises an invalidation walk runs for 128 cycles, and fetch then waits for a redirect.
Let e be the first edge that samples ``rst_n`` high. A redirect taken at e, in the first cycle after
the reset, or at any later edge of the walk, flushes as usual and its group is issued when the walk
ends. A refill presented in the cycle that ends at e is taken at e and dropped, because no miss is
outstanding. The first edge that samples ``rst_n`` high sets the phase register, so ``axi_clk``
rises again one cycle later and the AXI port works from that edge on. An AXI transaction that was
under way when ``rst_n`` fell continues from the state it stopped in.

The first ``clk`` edge that samples ``rst_n`` low is still a rising edge of ``axi_clk`` if
``axi_phase`` was high in the cycle that it ends, and every AXI transfer and hand-over at that edge
takes place. ``axi_phase`` is low from the next cycle on. ``PARITY_LOG`` keeps its value through the
core reset. An error counted in a cycle that ends at or before that first edge, whose hand-over edge
would come after it, is lost: it is not logged, and the reset clears ``PARITY_COUNT``. A read whose
address was taken before the reset returns the value captured then. A read whose address is taken at
the first ``axi_clk`` edge after the reset, edge e+1, returns ``PARITY_LOG`` as the last edge before
the reset left it and ``PARITY_COUNT`` as 0, since the walk after the reset lets no error be counted
that early.

AXI reset alone
---------------

While ``s_axi_aresetn`` is low and ``rst_n`` is high, the AXI valid and ready outputs are low,
``CTRL``, ``PARITY_INJECT`` and ``PARITY_LOG`` return to their reset values (no way disabled, no
fault armed, log cleared), and a transaction under way is abandoned. No walk is started. Fetch,
misses, refills and dispatch go on, and the event counters keep counting. An access in the first
``axi_clk`` cycle after the reset is served normally.

An error whose hand-over edge samples ``s_axi_aresetn`` low is counted in ``PARITY_COUNT`` and not
logged. An error whose hand-over edge is the first edge that samples ``s_axi_aresetn`` high, edge h,
is logged into the cleared log. Here h, h+1 and h+2 count ``axi_clk`` edges. The read ready is low
in the cycle that ends at h, so the first read after the reset has its address taken at edge h+1
or later, and at h+1 only if ``s_axi_arvalid`` is high in the cycle that ends at h. A read at h+1
returns that error with overflow 0 if one has hand-over edge h, with overflow 1 if two share it,
and 0 if none does. A master that follows the AMBA AXI protocol specification (section Clock and
reset) raises a valid only at a rising edge after ARESETn is high, so its first address is taken at
h+2. That read returns the log after the updates at h and h+1: the errors handed over at those
edges, in their order, logged into the cleared log by the rule of ``PARITY_LOG``, or 0 if there
are none. ``PARITY_COUNT`` can therefore exceed the number of errors that the log has seen since
the reset.

Integration rules
-----------------

The unit relies on four rules at the chip level, which the testbench also follows.

#. The L2 end of the miss and refill interface is reset with the core. When ``rst_n`` is asserted
   the L2 drops every request it has taken from the unit and returns no refill for any of them.
#. At power-on, ``s_axi_aresetn`` stays low until two rising edges of ``axi_clk`` after ``rst_n``
   rises. If e is the first ``clk`` edge that samples ``rst_n`` high, these are edges e+1 and e+3,
   the ends of the first two cycles in which ``axi_phase`` is high.
#. The AXI4-Lite master runs on ``clk`` with ``axi_phase`` as its enable, so that it launches and
   samples at the rising edges of ``axi_clk``, which is not a port.
#. The core's issue queues are reset with the core, and never return more credits than were
   dispatched into them.
