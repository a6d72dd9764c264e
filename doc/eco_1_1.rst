Release 1.1 ECO
===============

Release 1.1 adds the selectable LLR sign convention (CONFIG bit 12, SIGN) and
the REVISION register to release 1.0 as a functional ECO on release 1.0's
routed database. The function is specified in the interface document
(register table and section LLR sign convention) and in the specification
(sections Batches and passes, and LLR sign). The floorplan, the pins, the
power grid and every cell of release 1.0 keep their places. This document
gives the netlist change, where its cells go, and the clock, reset and scan of
each new flip-flop.

The RTL change is the patch eco/rtl.patch. ``make r11-src`` applies the
patches of eco/ to a copy of the design, ``make r11-synth`` synthesizes the
copy for the equivalence reference, and ``make r11-eco`` runs
flow/sign_eco.tcl on release 1.0's final database (``build/final``), which the
frozen scripts rebuild. No database is committed.

Netlist change
--------------

Every new flip-flop copies the logic of a sibling register that has the same
clock, reset and enable, with the sibling's data input replaced by the sign's
source and its hold path by the new flip-flop's own output. Logic that does not
depend on the replaced inputs, such as the enables, is shared with the
sibling, not copied.

================================ ============================= ============== =========== =======================
Flip-flop                        Sibling                       Clock          Reset       Data
================================ ============================= ============== =========== =======================
u_regfile.sign                   u_regfile.modulation[0]       hclk           0, sync     hwdata[12] on a CONFIG write
u_config_sync.held_sign          held_modulation[0]            hclk, commit   none        u_regfile.sign
u_config_sync.captured_sign      captured_modulation[0]        clk, capture   none        held_sign
u_config_sync.sign               u_config_sync.modulation[0]   clk            0, sync     captured_sign on apply
u_pass_control.batch_sign        batch_modulation[0]           clk            0, sync     config sign while idle
u_pass_control.access_sign       access_modulation[0]          clk            0, sync     batch_sign, not stalled
u_pass_control.transport_sign    transport_modulation[0]       clk            0, sync     access_sign, not stalled
u_pass_control.detector_sign     detector_modulation[0]        clk            0, sync     transport_sign, not stalled
u_detector.tag[3..14][5]         tag[3..14][0]                 clk, sideband  none        previous stage
u_detector.out_sign              out_last                      clk, tag gate  0, sync     tag[14][5]
u_reorder_out.permuted_sign      permuted_last                 clk            0, sync     out_sign with valid
u_reorder_out.row_sign           row_last                      clk            0, sync     permuted_sign
u_llr_port.head_sign             head_data[0]                  clk, head gate none        tail_sign or row_sign
u_llr_port.tail_sign             tail_data[0]                  clk, tail gate none        row_sign
================================ ============================= ============== =========== =======================

A clock named with a gate is the gated clock of that register group. Each new
flip-flop joins the clock leaf net of its sibling, so it hangs on a leaf of its
own domain's tree, and takes its sibling's scan enable net.

The logic added besides the flip-flops:

- Extrinsic negation: the data inputs of ``u_llr_port.llr_data`` bits 1 to 7 of
  each of the 12 LLRs. The select of the output register is copied once with
  the head data and the beat replaced by head_sign and row_sign, which gives
  the sign of the beat that the register takes. Bit i then flips when that
  sign is set and a lower bit is one: an XOR behind an OR of the lower bits
  (at most two levels) and an AND or OR-AND with the sign.
- A-priori negation: the outputs of the 192 read registers
  ``u_buf_apriori{0,1,2}.read_data`` on their way to the reorder. The same
  structure, with the -128 case (bit 7 set, bits 0 to 6 clear) folded into the
  OR-AND level of every bit, bit 0 included, so that -128 gives +127. The sign is transport_sign, the
  side-band of the stage in which the reorder takes the read data. The scan
  path from each read register stays on the register's own output.
- REVISION: a read in the wait state of the AHB-Lite response, with the
  captured address 0x014, word size, and the register file's own reset
  (the second stage of the fabric reset pipeline, as for every access) clear,
  sets hrdata bits 0 and 8 and sends the state machine to IDLE with OKAY
  (hreadyout high, hresp low) instead of into the ERROR response. A new
  address phase in that cycle keeps its priority, as in release 1.0 for every
  address. A write to 0x014 still gets ERROR.
- CONFIG read: hrdata bit 12 also takes SIGN where bit 17 takes LENGTH bit 1,
  from a copy of that bit's read logic.
- Buffers for the two sign nets: one buffer for each group of 14 (extrinsic)
  or 16 (a-priori) readers, placed at the group's centre.

Placement and routing
---------------------

Each new cell is first put at the centre of the start cells that it connects
to, and new cells count once they have a place. Fill is removed, the start
cells are locked, and legalization moves only the new cells into free sites
(at most 200 um across and 40 um up or down). The fill is put back afterwards.
The nets of new cells and the start nets whose pins changed (data inputs,
register outputs, clock leaves, scan links) lose their wires and are routed
again with incremental global routing and detailed routing. Only those paths
are edited, so no repair runs on the rest of the block.

Scan
----

The 25 new flip-flops join the 32 chains so that the chain lengths stay within
one of each other: release 1.0 has 19 chains of 244 (chain 31 among them) and
13 of 245, and release 1.1 has 26 of 245 and 6 of 246. The two fabric flip-flops go into chain 31, the
only chain with fabric registers, beside registers of their own clock and after
the lockup latch. Each core flip-flop goes into a chain of the shortest length
at the time, after the nearest chain member of the same clock whose output has
at least 200 ps of setup slack in release 1.0, since the new scan link lengthens
that register's output wire, and never between the two stages of a
synchronizer. ``build/r11/final/chains.txt`` lists the chains for the scan
shift simulation.

Timing
------

The places were chosen from the routed path report of release 1.0 (record
Critical paths and congestion): into the LLR port's output register +385 ps,
from the a-priori read registers to the reorder +501 ps, AHB-Lite pins to the
registers +486 ps. The new side-band follows the modulation order's side-band
register for register. The sign nets that fan out to 84 and 192 gates and the
REVISION decode are new paths, reported with the other touched paths in the
record Release 1.1 ECO of runs/.
