Interface
=========

This page gives what you see at the ports and registers of ``nbis``. The
function behind them is in :doc:`plan`.

Ports
-----

All inputs are assumed driven by an ``sg13g2_buf_4`` and every output drives
10 fF. Port delays are counted from the mean clock arrival at the block's
registers.

=====================  ===  =====  ========  ==================================
port                   dir  width  clock     use
=====================  ===  =====  ========  ==================================
core_clk               in   1      -         core clock, 124.8 MHz
core_rst_n             in   1      async     core reset, active low
adc_data               in   64     core_clk  four samples, lane L in 16L+15:16L
adc_valid              in   1      core_clk  word holds samples
adc_sym                in   1      core_clk  word holds a symbol's first sample
cor_smp_data           out  64     core_clk  notched samples, same format
cor_smp_valid          out  1      core_clk  ``adc_valid`` delayed
cor_smp_sym            out  1      core_clk  ``adc_sym`` delayed
cor_tap_data           out  32     core_clk  CIR tap, I in 15:0, Q in 31:16
cor_tap_valid          out  1      core_clk  beat offered
cor_tap_last           out  1      core_clk  last beat of a stream
cor_tap_ready          in   1      core_clk  beat taken when valid and ready
cor_hunt               in   1      core_clk  receiver hunts for a preamble
cor_acq                in   1      core_clk  preamble acquired
cor_sfd                in   1      core_clk  SFD found
fab_clk                in   1      -         fabric clock, 76.8 MHz
fab_rst_n              in   1      fab_clk   AHB-Lite HRESETn, released
                                             synchronously
ahb_hsel               in   1      fab_clk   AHB-Lite slave select
ahb_haddr              in   12     fab_clk   byte address in the 4 KB window
ahb_htrans             in   2      fab_clk   transfer type
ahb_hwrite             in   1      fab_clk   write
ahb_hsize              in   3      fab_clk   transfer size
ahb_hburst             in   3      fab_clk   burst type (not used)
ahb_hprot              in   4      fab_clk   protection (not used)
ahb_hwdata             in   32     fab_clk   write data
ahb_hready             in   1      fab_clk   previous transfer has ended
ahb_hrdata             out  32     fab_clk   read data
ahb_hreadyout          out  1      fab_clk   transfer done
ahb_hresp              out  1      fab_clk   ERROR response
irq                    out  1      fab_clk   interrupt, active high
scan_en                in   1      shift     scan shift enable
scan_mode              in   1      static    test mode, bypasses the reset
                                             synchronizer
scan_in                in   8      shift     chain inputs
scan_out               out  8      shift     chain outputs
=====================  ===  =====  ========  ==================================

The input delays are 3.2 ns on ``adc_*`` and 3.6 ns on ``cor_*`` inputs, and the
output delay is 3.6 ns on ``cor_*`` outputs. ``ahb_*`` and ``irq`` have 6.5 ns
on inputs and outputs, and so has ``fab_rst_n``.

Sample and tap interfaces
-------------------------

``adc_sym`` is meant to rise every 127 words while the receiver runs. The
notched word leaves 3 cycles after its input word. ``cor_hunt``, ``cor_acq``
and ``cor_sfd`` act on their rising edges, 8 cycles after the word with which
they rose.

The tap link follows the usual valid/ready rules. A beat is taken in a cycle
with ``cor_tap_valid`` and ``cor_tap_ready`` both high. While
``cor_tap_valid`` is high and the beat is not taken, ``cor_tap_data`` and
``cor_tap_last`` hold. Every stream ends with ``cor_tap_last``. A full stream
has 508 beats in symbol order. A shorter one is an overrun, which the receiver
discards. With ``cor_tap_ready`` held high, a stream runs at one beat per
cycle.

AHB-Lite slave
--------------

Transfers are 32-bit (``ahb_hsize`` = 2) and word-aligned. A transfer of any
other size, or with ``ahb_haddr[1:0]`` not zero, ends with an ERROR response,
at any address. Every other transfer completes with no wait state. An ERROR
response takes two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then
both high. SEQ is taken as NONSEQ and BUSY as IDLE, so bursts are taken as
single transfers, and ``ahb_hprot`` is not used. Addresses that no register
uses read as zero and ignore writes. Writes to read-only registers are ignored.
The first transfer after ``fab_rst_n`` rises is taken.

A command write is refused with ERROR when ``core_ready`` is low in its address
phase. Commands still waiting to cross are dropped when ``core_ready`` falls.
A ``COMMAND`` write with bit 0 clear does nothing. ``config_pending`` is high
while written configuration waits to cross and while the core is in reset.
After a fabric reset alone, ``core_ready`` stays high, so a command in the
first cycle after it is taken.

Register map
------------

``c`` counts peaks and ``k`` notches, from 0 to ``NOTCHES - 1``. Bits without
a field read 0 and must be written 0, so that a later release can give them a
meaning.

===================  ==========  ======  ==========================================
register             offset      access  fields (reset value)
===================  ==========  ======  ==========================================
ID                   0x000       RO      0x4E424953
CTRL                 0x004       RW      [0] hunt_start (0), [1] auto_pick (0)
COMMAND              0x008       WO      [0] spectrum: 1 starts a spectrum
STATUS               0x00C       RO/W1C  see below
IRQ_ENABLE           0x010       RW      [1] spectrum_done (0), [3] overrun (0),
                                         [6] cir_saturated (0, from release 1.1)
THRESHOLD            0x014       RW      [31:0] peak threshold (0x00100000)
CIR_SYMBOLS          0x018       RW      [9:0] count; count + 1 periods (63)
LOOP                 0x01C       RW      [4:0] step (4), [8] enable (0)
PEAK_BIN(c)          0x040+16c   RO      [8:0] bin, [31] valid
PEAK_POWER(c)        0x044+16c   RO      [24:0] power of the bin
PEAK_FREQ(c)         0x048+16c   RO      [19:0] refined frequency
NOTCH_CTRL(k)        0x100+32k   RW      [0] enable (0), [1] fixed (0),
                                         [2] adapt (0), [12:8] mu (12)
NOTCH_FREQ(k)        0x104+32k   RW      write: [19:0] frequency to load;
                                         read: frequency in force
NOTCH_AMP(k)         0x108+32k   RW      write: [15:0] I, [31:16] Q to apply;
                                         read: amplitude in force
NOTCH_STATE(k)       0x10C+32k   RO      [0] active
===================  ==========  ======  ==========================================

Program ``CIR_SYMBOLS`` so that the window ends before the SFD and ``count +
1`` is a multiple of 4. The residue is exact only for such counts (see
:doc:`plan`, *Residue projection*). From release 1.3, ``STATUS`` bit 7 reads 1
while the count breaks this rule.

STATUS fields:

====  ===================  ======  ==================================================
bit   name                 access  meaning
====  ===================  ======  ==================================================
0     spectrum_busy        RO      a spectrum runs
1     spectrum_done        W1C     a spectrum has published its results
2     cir_busy             RO      a window accumulates, waits or regenerates
3     overrun              W1C     a regeneration was abandoned
4     core_ready           RO      the core is out of reset and its configuration
                                   has landed
5     config_pending       RO      written configuration waits to cross
6     cir_saturated        W1C     an add of the accumulating window saturated
                                   (from release 1.1)
7     cir_count_unaligned  RO      ``CIR_SYMBOLS.count[1:0]`` is not ``2'b11``, so
                                   ``count + 1`` is not a multiple of 4 (from
                                   release 1.3)
====  ===================  ======  ==================================================

``irq`` is high while ``STATUS & IRQ_ENABLE`` has a bit set. Peak registers
hold the results of the last spectrum, with ``valid`` clear for peaks that were
not found. The read-only values that come from the core (``STATUS`` bits 0 and
2, peaks, ``NOTCH_FREQ``, ``NOTCH_AMP``, ``NOTCH_STATE``) lag the core by a
status transfer, a few fabric cycles. They read as zero while ``core_ready`` is
low, and the sticky bits are cleared then. Bits 1 and 3 are cleared at the
first fabric edge after ``core_ready`` falls, so a read in that one cycle can
still return them set.

Bit 7 is decoded in the fabric domain from the ``CIR_SYMBOLS`` register
itself, not from the value that has crossed to the core. A ``STATUS`` read
whose data phase follows the data phase of a ``CIR_SYMBOLS`` write already
returns the bit for the new count, and the bit reads the same while
``core_ready`` is low. Writes to bit 7 are ignored, so a W1C write of other
bits may carry it at either value. Bit 7 is not an interrupt source.
``IRQ_ENABLE`` bit 7 stays reserved and reads 0, whatever is written to it.
A fabric reset returns ``CIR_SYMBOLS`` to 63, so bit 7 reads 0 after it.

CIR saturation flag
-------------------

From release 1.1, ``cir_saturated`` (``STATUS`` bit 6) tells software that a
CIR tap was clipped. It is set by every add of the accumulating window whose
exact sum, in I or in Q of any of the four lanes, lies outside -32768 to 32767
and is therefore written as the saturated value. The rules are:

* Only adds that write a tap count. Period 0 writes the samples themselves,
  which cannot saturate, so it never sets the bit. Invalid words after period
  0 are not added and never set it.
* A tap holds at most the sum of its periods' samples, so it can leave the
  range only after 257 periods of -128 or 259 of +127. The bit can therefore
  set only in windows of 257 periods or more. With ``count + 1`` a multiple
  of 4, the first such ``CIR_SYMBOLS.count`` is 259.
* A window that is later aborted by ``cor_hunt`` still sets the bit for the
  adds written before the abort, because the bit reports the accumulator and
  points at the receiver gain, whatever happens to the window. The words
  already in the accumulator when ``cor_hunt`` acts are still added. The last
  word added is the one that the input register holds in the cycle in which
  ``cor_hunt`` acts.
* The bit is sticky. A write of 1 to bit 6 clears it. A saturation lands in
  the last fabric cycle before a ``STATUS`` read would first return the bit
  set. A write of 1 whose data phase is that cycle leaves the bit set, and a
  write one cycle later clears it.
* ``IRQ_ENABLE`` bit 6 enables it onto ``irq``.

The saturation travels with the other core events in the status transfer.
With both clock domains out of reset and ``core_ready`` high, ``STATUS`` bit
6 reads 1 no later than 12 core cycles plus 11 fabric cycles after the
``core_clk`` edge that samples the saturating word on ``adc_data`` (240 ns at
the nominal clocks). ``irq`` follows the bit one fabric cycle later when it is
enabled, so it rises one cycle after the bit first reads 1 and falls one cycle
after the bit first reads 0, after a W1C write or a core reset alike. Several saturations before one status transfer set the bit once.
Because the last adds of an aborted window come after ``cir_busy`` falls,
bit 6 can rise up to one status transfer (about 130 ns) after ``cir_busy``
reads 0.

A core reset alone loses saturations that have not yet crossed. Bit 6 reads 0
in every cycle in which ``core_ready`` reads 0, and stays 0 until a
saturation after the core reset crosses. A fabric reset alone clears the bit
and its enable. The core keeps running, and saturations during the reset wait
in the core, so they will show after it: bit 6 then reads 1 no later than 7
fabric cycles plus the bound above after ``fab_rst_n`` rises.

When requests meet
------------------

=====================================  =========================================
requests                               outcome
=====================================  =========================================
``NOTCH_AMP`` write and the update of  The write replaces the update of the
a symbol                               first symbol word that the core registers
                                       at or after the write's arrival. That
                                       symbol's error sum is dropped.
Two ``NOTCH_AMP`` writes before the    The later value is applied, once.
update
Two ``COMMAND`` writes before the      One spectrum.
configuration crosses
Pick, release, ``NOTCH_FREQ`` write    The load waits until the CIR is idle and
or enable change during accumulation,  acts at the next symbol word. A notch
waiting or regeneration                whose frequency changes starts from zero
                                       amplitude and phase.
Spectrum start while a spectrum runs   Ignored.
``COMMAND`` write and ``cor_hunt``     One spectrum.
together
``cor_acq`` while a window             Ignored.
accumulates, or while an ended
window waits for its regeneration
``cor_acq`` while a window waits for   The waiting window is dropped and the
``cor_sfd``                            other window accumulates.
``cor_hunt`` during accumulation or    The window is dropped (abort). The CIR is
waiting                                idle and waiting loads act.
Regeneration still reading when the    Reads already issued complete, the
next accumulation's period 1 starts    newest beat carries ``cor_tap_last``,
                                       and ``overrun`` is set.
Core reset during a stream             The stream stops without a last beat.
Command write while ``core_ready`` is  ERROR response, no effect.
low
Configuration write while              Stored, and sent once the core is ready.
``core_ready`` is low
``STATUS`` write of 1 to bit 6 and a   The bit stays set.
saturation landing in the same cycle
(from release 1.1)
``CIR_SYMBOLS`` write and a            The read returns bit 7 for the written
``STATUS`` read in the next transfer   count.
(from release 1.3)
Saturation and ``cor_hunt`` in the     The saturation sets the bit, and the
same window                            window is dropped.
Fabric reset                           The core keeps running with its last
                                       configuration, then takes the fabric's
                                       reset values when the reset ends.
First transfer after ``fab_rst_n``     Taken.
rises
=====================================  =========================================

137.28 MHz speed grade
----------------------

Release 2.0 runs ``core_clk`` at 137.28 MHz (7.2843 ns) and keeps every port,
register and bit of the rated grade. The fabric clock stays at 76.8 MHz, and
the port budgets in ns are those of the rated grade. These differ:

==================================  ==============  ==============
figure                              rated           speed grade
==================================  ==============  ==============
``core_clk``                        124.8 MHz       137.28 MHz
notch update, from the edge that    5 cycles        6 cycles
loads a symbol's last word
a ``NOTCH_AMP`` write applies from  word ``S + 4``  word ``S + 5``
the symbol word ``S`` that takes it
loads, releases and frequency       word ``S + 4``  word ``S + 4``
steps act from
least spacing of symbol words for   18 words        19 words
a frequency loop step
``scan_in[0:6]``, ``scan_out[0:6]`` 2.0 ns          1.82 ns
in functional mode
==================================  ==============  ==============

Software that writes ``NOTCH_AMP`` and reads the notched samples back sees
the new amplitude one word later. The status read-back (``STATUS`` bits 0
and 2, peaks, ``NOTCH_FREQ``, ``NOTCH_AMP``, ``NOTCH_STATE``) still lags the
core by one status transfer, which takes 14 to 15 core cycles at the faster
clock. A read placed a fixed number of fabric cycles after an event in the
core can therefore return the old or the new value depending on the phase of
the transfer, in either grade.
