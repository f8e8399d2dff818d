.. ===========================================================================
.. interface.rst
.. Ports, registers and their ordering rules
.. ===========================================================================

==================================================
Mactra-FDXEC receive port: interface specification
==================================================

1 Ports
=======

Every data interface is valid/ready. A transfer takes place on a rising edge
of its clock at which both valid and ready are high. Once valid is high, the
sender keeps it and the data steady until the transfer. Every ready output
and every valid output comes straight from a register.

The ports are listed in the following table. Bit 0 is the least significant
bit of every field.

.. table:: Ports

   ====================  ===  =====  ====  ============================================
   Port                  Dir  Width  Edge  Use
   ====================  ===  =====  ====  ============================================
   core_clk              in   1      S     core clock, 1.25 or 1.125 GHz (grade)
   core_rst_n            in   1      S     core reset, active low, asynchronous
   rx_valid              in   1      W     receive tone offered
   rx_ready              out  1      W     receive tone taken
   rx_data               in   46     W     [21:0] Y I, [43:22] Y Q, [44] first, [45] last
   ref_valid             in   1      W     reference tone offered
   ref_ready             out  1      W     reference tone taken
   ref_data              in   32     W     [8:0] X I, [17:9] X Q, [29:18] tone index,
                                           [30] first, [31] last
   eq_valid              out  1      E     equalized tone offered
   eq_ready              in   1      E     equalized tone taken
   eq_data               out  58     E     [19:0] Z I, [39:20] Z Q, [46:40] D I,
                                           [53:47] D Q, [56:54] type, [57] first
   dsb_s_valid           in   1      S     through-bus word offered
   dsb_s_ready           out  1      S     through-bus word taken
   dsb_s_data            in   130    S     through-bus word
   dsb_n_valid           out  1      N     through-bus word offered
   dsb_n_ready           in   1      N     through-bus word taken
   dsb_n_data            out  130    N     through-bus word
   sb_cmd_valid          in   1      S     sideband command offered
   sb_cmd_ready          out  1      S     sideband command taken
   sb_cmd_data           in   20     S     [15:0] common phase, [19:16] slip (signed)
   sb_pe_valid           out  1      S     pilot phase-error sum offered
   sb_pe_ready           in   1      S     pilot phase-error sum taken
   sb_pe_data            out  24     S     pilot phase-error sum (signed)
   apb_pclk              in   1      N     APB clock, 100 MHz
   apb_presetn           in   1      N     APB reset, active low, asynchronous
   apb_psel              in   1      N     APB select
   apb_penable           in   1      N     APB enable
   apb_pwrite            in   1      N     APB write
   apb_paddr             in   12     N     APB byte address
   apb_pwdata            in   32     N     APB write data
   apb_prdata            out  32     N     APB read data
   apb_pready            out  1      N     APB ready
   apb_pslverr           out  1      N     APB error
   scan_en               in   1      --    scan shift enable
   scan_in               in   8      --    scan chain inputs
   scan_out              out  8      --    scan chain outputs
   ====================  ===  =====  ====  ============================================

The receive and reference tone values are signed. The tone index of the
reference gives the SRAM address. The decisions ``D`` are signed odd
integers, and ``Z`` is the signed soft value. ``eq_data[57]`` marks the
first tone of a symbol.

The scan ports exist in the RTL with ``scan_out`` tied low. Chains 0 to 6
are stitched on ``core_clk`` and chain 7 on ``apb_pclk`` after placement.

2 Tone streams
==============

2.1 Join
--------

The receive and reference streams are joined one to one. A joined tone is
formed when both heads are present and their first flags are equal. When
they differ, the head that lacks the first flag is taken and dropped, so the
two streams realign at the next symbol start. Tones of one symbol carry
increasing tone indices, from 0 to 3,839 in normal operation, with the first
flag on the first and the last flag on the last. Symbols hold at least 32
tones. A receive symbol and its reference symbol carry the same tones.

2.2 Sideband commands
---------------------

Each symbol takes exactly one sideband command, its own. Commands are
queued in order (two entries). A first tone waits in the receive skid
buffer, with bubbles advancing behind it and ``rx_ready`` low once the
buffer is full, until a command is queued. The command is taken from the
queue when the first tone enters the pipeline. A command must arrive after
the previous symbol's first tone has been taken at ``rx_``. A missing command
therefore holds the port until it arrives.

A command with a nonzero slip holds the symbol's first tone four cycles at
the head: two while the rotator forms the new phase step, then the two
cycles of the slip stall that this raises.

2.3 Pilot phase-error sum
-------------------------

The sum of a symbol is offered on ``sb_pe_`` once its last tone has been
sliced, and held until taken. The register holds one sum. While it is full,
the last tone of the next symbol is held in the receive skid buffer, so no
sum is ever overwritten or dropped, and the port stalls its input once the
buffer fills. Data on ``sb_pe_data`` never changes while ``sb_pe_valid`` is
high.

2.4 Equalized tones
-------------------

Equalized tones leave in the order in which their tones were joined. With
``eq_ready`` low, the output skid buffer takes the tones still in the
pipeline and the port stalls. No tone is lost or repeated for any pattern of
``eq_ready``. When ``eq_ready`` rises again after the buffer has filled,
the three buffered tones leave on consecutive edges, and one cycle without
a tone follows before the next.

2.5 Through-bus
---------------

Words on ``dsb_s_`` leave on ``dsb_n_`` unchanged and in order, after two
register stages. A skid register keeps ``dsb_s_ready`` a register output,
so the bus holds up to three words. With ``dsb_n_ready`` low, the bus fills
and then drops ``dsb_s_ready``. No word is lost or repeated. The through-bus
is independent of the tone pipeline and is not stalled by it.

3 Resets
========

Each reset is asserted and released synchronously inside its own domain,
through a two-stage synchronizer. A port's ready and valid outputs are
cleared on the same clock edge as the logic behind them, and stay low while
that logic is in reset. Outputs therefore never change asynchronously, and
no transfer is accepted or offered while the logic behind the port is in
reset. A transfer that completed before the synchronized reset took effect
is lost with the rest of the domain's state.

3.1 Core reset alone
--------------------

The tone pipeline, the skid buffers, the command queue, the pilot sum, the
through-bus stages and the core's copy of the configuration are cleared.
The SRAM contents are kept. A tone that was between its read and its
write-back may have written back some fields and not others, so software
should load the memories again after a core reset in mid-traffic.

After a core reset the port resynchronizes with the FFT, the reference and
the sample-clock loop as follows. Each tone port takes and drops tones until
it takes one with the first flag, and counts the tones that it dropped. Every
command accepted up to and including the cycle in which ``rx_`` takes its
first flag is dropped. The command of that symbol must therefore arrive no
later than that cycle, after every core reset as at power-up.

The two counts show whether both streams found the same symbol start. When
they differ by more than 16 tones (half the shortest symbol), the stream that
dropped fewer tones found a symbol one earlier than the other, and that
symbol is dropped at the join. If that stream is the reference, the next
symbol, which both streams then start, is dropped in full as well. Otherwise
the symbol that the two first tones start is dropped in full at the join. The
next symbol is processed normally with the next command accepted, so pairing
of receive and reference symbols and of symbols and commands is restored
whatever the phase of the two streams at the reset.

Counted from the receive stream, the outcome is the same in every case. If
the reset lands after ``rx_`` has taken tone 0 of symbol ``n``, symbols
``n`` and ``n + 1`` are lost and ``n + 2`` is the first processed. If it
lands before, ``n`` is lost and ``n + 1`` is the first processed. The
pairing of symbols and commands holds because each command arrives after the
previous symbol's first tone has been taken (section 2.2). The symbol
counter of the update block starts again at 0.

Power-up is a core reset like any other, so the first symbol after it is
dropped.

A pending APB access that the core had not completed ends with
``apb_pslverr`` high. The core carries out a request only once it has seen
the request low after its reset. A request whose synchronized copy is high
in the first core cycle after the core reset is released is therefore
aborted (``apb_pslverr`` high, ``STATUS[1]`` set) and not carried out, even
if it was raised after the reset had ended. A request first seen in any
later cycle is carried out. ``STATUS.cfg_lost`` is set by a core reset and cleared
by the next write of ``CONFIG`` or ``SLIP_STEP``, which software must write
again.

3.2 APB reset alone
-------------------

The APB registers return to their reset values. The core's copy of the
configuration is kept, so ``CONFIG`` and ``SLIP_STEP`` read their reset
values until written while the core still uses the older ones. An access
whose request had reached the core is completed there, and no access is
started by the reset.

A request stays low for at least one APB cycle before the next one rises,
and the core acknowledges an access only if the request that raised it has
stood without a break since the core took it. An access whose request the
APB reset cut off is therefore carried out but never answered, and the next
request is carried out in full and answered with its own data, whatever the
order and spacing of the two resets.

4 Registers
===========

Registers are 32 bits wide at word addresses. Bits not listed read as zero
and are ignored when written. An address that is not an offset of the table,
an unaligned one included, is unmapped. Unmapped addresses read as zero and
end with ``apb_pslverr`` high. Writes to read-only registers end with
``apb_pslverr`` high and change nothing. The register map is given in the
following table.

.. table:: Register map

   ======  ============  ====  ====================================================
   Offset  Name          Type  Fields
   ======  ============  ====  ====================================================
   0x000   ID            RO    0x46445843
   0x004   CONFIG        RW    [3:0] mu_e, [7:4] mu_w, [9:8] ref_delay; reset 0
   0x008   SLIP_STEP     RW    [15:0] phase step per sample of slip; reset 0
   0x00C   STATUS        RO    [0] core_in_reset, [1] last access aborted: the
                               abort flag of the last access carried to the
                               core, 0 after an APB reset; [2] cfg_lost, kept
                               by an APB reset
   0x010   MEM_ADDR      RW    [11:0] tone, [18:16] field (0 XH, 1 EC, 2 EQ,
                               3 EG, 4 QG); reset 0
   0x014   MEM_WDATA0    RW    word bits [31:0]; reset 0
   0x018   MEM_WDATA1    RW    [6:0] word bits [38:32]; reset 0
   0x01C   MEM_CMD       WO    [2:0] 1 read, 2 write, 3 fill, 4 type write;
                               reads as zero
   0x020   MEM_RDATA0    RO    word bits [31:0] of the last read
   0x024   MEM_RDATA1    RO    [6:0] word bits [38:32] of the last read
   ======  ============  ====  ====================================================

Writes of ``CONFIG``, ``SLIP_STEP`` and ``MEM_CMD`` are carried to the core
and wait (``apb_pready`` low) until the core has done them. The core takes a
new ``CONFIG`` or ``SLIP_STEP`` at the next first tone that enters the
pipeline. A ``MEM_CMD`` with an unknown command, a field above 4, or a tone
above 3,839 for a read, write or type write, ends with ``apb_pslverr`` high
and does nothing.

4.1 Abandoned transfers
-----------------------

A master abandons a transfer when it drives ``apb_psel`` low at an
``apb_pclk`` edge before the edge at which ``apb_psel``, ``apb_penable``
and ``apb_pready`` are all high. APB forbids this; from release 1.2 the
port survives it as follows. Release 1.1 did not: its ``apb_pready`` stayed
high or rose later, and ended the next transfer in its first access cycle
with the abandoned one's ``apb_pslverr`` and read data, without carrying
out its write.

- ``apb_pready`` and ``apb_pslverr`` are low in every cycle that follows an
  edge at which ``apb_psel`` is low. An abandoned transfer never completes
  and gets no answer, in any of the states below.
- Before the core has taken it: a transfer that is carried to the core
  (writes of ``CONFIG``, ``SLIP_STEP`` and ``MEM_CMD`` with a legal command)
  raises its request at the edge that samples its setup phase, or later,
  once the previous request and its acknowledge have both fallen. Abandoned
  before its request rises, it is dropped: the core never sees it.
- While it waits on the core: once its request has risen, the core operation
  is carried out in full, as if the transfer had completed. The configuration
  copies that ``CONFIG`` and ``SLIP_STEP`` read, ``MEM_RDATA`` after a read,
  and ``STATUS[1]`` (the core's abort flag) take its outcome when the core
  acknowledges it. Only its ``apb_pready`` is never raised.
- With its answer already raised: a transfer that ends in the APB block
  (reads, writes of ``MEM_ADDR``, ``MEM_WDATA0`` and ``MEM_WDATA1``, and any
  that end with ``apb_pslverr``) and a core transfer whose acknowledge has
  arrived have raised ``apb_pready``. Abandoned then, ``apb_pready`` falls,
  and a write of ``MEM_ADDR`` or ``MEM_WDATA`` is not made. The core
  operation of a core transfer has already been carried out.
- The next transfer waits, with ``apb_pready`` low, until the core has
  acknowledged an abandoned core operation; one that is carried to the core
  also waits until that request and its acknowledge have both fallen. It
  then runs as any other: its own write is carried out, and it ends with its
  own ``apb_pready``, ``apb_pslverr`` and read data. A read of ``STATUS``
  that follows an abandoned core operation shows that operation's abort
  flag in bit 1.

A transfer that keeps to APB's rule is never affected: with ``apb_psel``
held high until the transfer completes, the port behaves exactly as in
release 1.1. The rule needs one register in the APB domain, which marks a
core operation whose transfer has been abandoned.

5 Memory access
===============

A read or write of one word takes one core cycle in which the whole pipeline
is stalled, so both banks of every field are free. The word is at bank
``tone[0]``, address ``tone[11:1]``. A fill writes ``MEM_WDATA`` into every
address of both banks of the field and stalls the port for 2,048 cycles. It
is meant for initialization.

A type write sets the type bits of one tone's XH word and keeps its history.
When no tone is in the first five pipeline stages, from the head to the XH
write-back, the type write is done at once as a read and a merged write
under a two-cycle stall. Otherwise it waits, and is merged into the tone's
next XH write-back or done at once as soon as those stages hold no tone,
whichever comes first. The access completes then. The new type is taken
from word bits [38:36] (``MEM_WDATA1[6:4]``) and acts on XH whatever field
from 0 to 4 ``MEM_ADDR`` names.

Accesses and the pipeline can meet on one word. The outcomes are listed in
the following table.

.. table:: Accesses that meet the pipeline

   ============================================  ===============================================
   Case                                          Outcome
   ============================================  ===============================================
   Read of a word whose tone is in flight        the stored word, before the tone's write-back
   Write of a word whose tone is in flight       the tone's write-back replaces it (XH, EG, QG
                                                 always; EC, EQ on slip and update symbols)
   Type write to a tone in flight                merged into that tone's write-back, kept
   Fill during traffic                           the fill's words, then every later write-back
   Two accesses at once                          not possible: one APB access is pending at a time
   ============================================  ===============================================
