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

A command write (``COMMAND``, ``NOTCH_FREQ``, ``NOTCH_AMP``) is refused with
ERROR when ``core_ready`` is low in its address phase. When ``core_ready``
falls, every command that has not landed in the core is dropped, also one that
was answered OKAY. A ``COMMAND`` write with bit 0 clear does nothing. After a
fabric reset alone, ``core_ready`` stays high, so a command in the first cycle
after it is taken.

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
                                         (reads 0)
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
                                         read: [19:0] see below
NOTCH_AMP(k)         0x108+32k   RW      write: [15:0] I, [31:16] Q to apply;
                                         read: amplitude in force
NOTCH_STATE(k)       0x10C+32k   RO      [0] active
===================  ==========  ======  ==========================================

Program ``CIR_SYMBOLS`` so that the window ends before the SFD and ``count +
1`` is a multiple of 4. The residue is exact only for such counts (see
:doc:`plan`, *Residue projection*). From release 1.3, ``STATUS`` bit 7 reads 1
while the count breaks this rule.

``NOTCH_FREQ`` reads the frequency that the notch holds, or, for a notch that
holds none, the frequency it last ran at (0 after a core reset). A frequency
written to a disabled notch therefore reads back once its load is decided, and a
notch that a pick released reads its last frequency (see :doc:`plan`,
*Loads*). A notch that a decision leaves holding no frequency reads the
frequency it held before that decision, even when a ``NOTCH_FREQ`` write was
taken first in the same decision. In the core, a decision at symbol word ``S`` shows in
``NOTCH_FREQ`` and ``NOTCH_STATE`` from word ``S + 1`` and in ``NOTCH_AMP``
from word ``S + 2`` (a written or adapted amplitude from ``S + 3`` in the
speed grade), before it acts at ``S + D``. They then read back as *Crossing
timing* gives, and one read-back can show the new frequency with the old
amplitude.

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
5     config_pending       RO      a configuration or command write waits to be
                                   sent, a sent bundle is not yet acknowledged
                                   by the core, or ``core_ready`` is 0
6     cir_saturated        W1C     an add of the accumulating window saturated
                                   (from release 1.1)
7     cir_count_unaligned  RO      ``CIR_SYMBOLS.count[1:0]`` is not ``2'b11``, so
                                   ``count + 1`` is not a multiple of 4 (from
                                   release 1.3)
====  ===================  ======  ==================================================

``irq`` is high while ``STATUS & IRQ_ENABLE`` has a bit set. Peak registers
hold the results of the last spectrum, with ``valid`` clear for peaks that were
not found. The values that come from the core (``STATUS`` bits 0 to 3 and 6,
peaks, ``NOTCH_FREQ``, ``NOTCH_AMP``, ``NOTCH_STATE``) reach the fabric in
status transfers, within the bounds of *Crossing timing*. They read as zero
while ``core_ready`` is low, and the sticky bits are cleared then. Bits 1 and
3 are cleared at the first fabric edge after ``core_ready`` falls, so a read in
that one cycle can still return them set.

The configuration registers are ``CTRL``, ``THRESHOLD``, ``CIR_SYMBOLS``,
``LOOP`` and ``NOTCH_CTRL``, and the commands are writes to ``NOTCH_FREQ`` and
``NOTCH_AMP`` and ``COMMAND`` writes with bit 0 set. When a ``STATUS`` read
returns bit 5 at 0, every configuration and command write whose data phase
ended no later than the read's address phase has landed in the core, except
a command that a core reset dropped (see *AHB-Lite slave*). A read whose
address phase is the data phase of such a write therefore returns bit 5 at 1.
Bit 5 reads 1 in every cycle in which ``core_ready`` reads 0. After a write it
stays 1 while ``core_clk`` is stopped, until the clock runs again and the
write has landed.

Bit 7 is decoded in the fabric domain from the ``CIR_SYMBOLS`` register
itself, not from the value that has crossed to the core. A ``STATUS`` read
whose data phase follows the data phase of a ``CIR_SYMBOLS`` write already
returns the bit for the new count, and the bit reads the same while
``core_ready`` is low. Writes to bit 7 are ignored, so a W1C write of other
bits may carry it at either value. Bit 7 is not an interrupt source.
``IRQ_ENABLE`` bit 7 stays reserved and reads 0, whatever is written to it.
A fabric reset returns ``CIR_SYMBOLS`` to 63, so bit 7 reads 0 after it.

Crossing timing
---------------

Configuration crosses into the core, and status back to the fabric, in
four-phase handshakes with held data (see :doc:`plan`, *Register file and
crossings*). The bounds below are derived from the RTL. They hold with both
domains out of reset and ``core_ready`` high, unless the row says otherwise.
A synchronizer's first stage is counted as taking a change at the first edge
of its own clock after the change, at most one cycle of that clock, and its
second stage one cycle later. A change inside the setup and hold window of
that edge is taken one edge later, which adds that window, a fraction of a
nanosecond, for each crossing. A write is counted from the ``fab_clk`` edge
that ends its data phase, where the register file stores it, and a read at
the edge that ends its data phase, where the master samples ``ahb_hrdata``.

One round trip of either handshake, from one bundle taken to the next, takes
these steps. Each step ends at the edge after the synchronizer's second stage:

==========================================  =============  =============
step                                        configuration  status
==========================================  =============  =============
the request crosses, the receiver lands     3 core         3 fabric
the bundle and raises the acknowledge
the acknowledge crosses, the sender drops   3 fabric       3 core
the request
the fall crosses, the receiver drops the    3 core         3 fabric
acknowledge
the fall crosses, the sender takes the      3 fabric       3 core
next bundle
one round trip                              6 + 6          6 + 6
==========================================  =============  =============

Each bound is no later than the sum of its core and fabric cycles. The ns are
taken at the nominal clocks (``core_clk`` 8.0128 ns rated and 7.2843 ns in the
speed grade, ``fab_clk`` 13.0208 ns) and rounded up:

========================================  ====  ======  ========  ===========
bound                                     core  fabric  rated,    speed
                                                        ns        grade, ns
========================================  ====  ======  ========  ===========
a configuration or command write lands    9     6       150.3     143.7
in the core, from the end of its data
phase
``core_ready`` reads 1 after a core       18    4       196.4     183.3
reset alone, from the rise of
``core_rst_n``
a core value that then holds reads back   6     10      178.3     174.0
(``STATUS`` bits 0 and 2, peaks,
``NOTCH_FREQ``, ``NOTCH_AMP``,
``NOTCH_STATE``), from the ``core_clk``
edge at which it changes in the core
``STATUS`` bits 1, 3 and 6 read 1, from   6     11      191.4     187.0
the ``core_clk`` edge of their event
``STATUS`` bit 6 reads 1, from the        12    11      239.4     230.7
``core_clk`` edge that samples the
saturating word on ``adc_data``
``cir_busy`` reads 0, from the            7     10      186.3     181.2
``core_clk`` edge at which the last beat
of a stream is taken, when no window
accumulates, waits or is due
``STATUS`` bit 6 reads 1 for the last     6     7       139.3     134.9
adds of an aborted window, from the
first read of ``cir_busy`` at 0
``STATUS`` bit 6 reads 1 for a            6     16      256.5     252.1
saturation during a fabric reset alone,
from the rise of ``fab_rst_n``
========================================  ====  ======  ========  ===========

The bounds are made up as follows:

* A write whose data phase ends at the edge at which the fabric takes a
  bundle misses it. It waits one round trip for the next bundle (6 + 6) and
  lands 3 core cycles after that bundle is taken. When the handshake is
  idle, a write lands within 3 core cycles and 1 fabric cycle.
* After ``core_rst_n`` rises, the core's reset synchronizer releases the core
  at the second ``core_clk`` edge (2 core cycles), the core's side stays idle
  for 15 core cycles and lands the first bundle at the next edge (1). The
  fabric's synchronizer releases its side within 2 fabric cycles and takes
  the bundle at the next edge, so in both grades the request reaches the core
  before the core's side is ready. The acknowledge then crosses (2 fabric
  cycles), ``core_ready`` rises at the next edge (1) and a read returns it one
  edge later (1).
* A core value that changes at the edge at which the core takes a status
  bundle misses it and waits one round trip (6 + 6). The next bundle's
  request crosses and the fabric's copy loads at the next edge (3 fabric
  cycles), and a read returns it one edge later (1). An event sets its sticky
  bit one fabric cycle after the copy loads (1 more).
* The saturating add flags its event 6 core cycles after the edge that
  samples its word, through the notch bank's output, the read, wait and add
  stages and the two flag stages.
* Regeneration ends at the edge that takes the last beat, and ``cir_busy``
  falls one ``core_clk`` edge later (1 core cycle) as a core value.
* The last word that an aborted window adds is in the input register when
  ``cor_hunt`` acts, so its saturation follows the fall of ``cir_busy`` by at
  most 5 core cycles and travels in the status bundle after the one that
  carries ``cir_busy`` at 0. That bundle lands within the steps of one round
  trip after the landing before (6 + 6), and the sticky bit takes 1 fabric
  cycle more.
* After a fabric reset the fabric's side stays idle for 7 fabric cycles and
  lands the waiting status bundle at the next edge (8). A saturation that this
  bundle misses waits one round trip to the next landing (6 + 6) and reads 1
  two fabric cycles after it (2).

The fabric sees a fall of ``core_rst_n`` through its own synchronizer, so
``core_ready``, the fabric's copy of the core's status, the refusal of command
writes and the configuration handshake change on ``fab_clk`` edges only:

==============================================  =======================
after ``core_rst_n`` falls                      rising ``fab_clk`` edge
==============================================  =======================
the fabric sees the core in reset:              2nd or 3rd
``core_ready`` falls and the core's values
clear
the configuration request falls, and commands   3rd or 4th
that have not landed are dropped
a read returns ``core_ready`` at 0 (the edge    3rd or 4th, and later
that ends its data phase)
a command write is refused (the edge that ends  3rd or 4th, and later
its address phase)
==============================================  =======================

``core_rst_n`` must stay low for at least 2 ``fab_clk`` cycles (26.1 ns) with
``fab_clk`` running, so that the fabric sees it.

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
6 reads 1 within the bound that *Crossing timing* gives from the ``core_clk``
edge that samples the saturating word on ``adc_data``. ``irq`` follows the
bit one fabric cycle later when it is enabled, so it rises one cycle after
the bit first reads 1 and falls one cycle after the bit first reads 0, after a
W1C write or a core reset alike. Several saturations before one status
transfer set the bit once.
Because the last adds of an aborted window come after ``cir_busy`` falls,
bit 6 can first read 1 after ``cir_busy`` first reads 0, within the bound of
*Crossing timing*.

A core reset alone loses saturations that have not yet crossed. Bit 6 reads 0
in every cycle in which ``core_ready`` reads 0, and stays 0 until a
saturation after the core reset crosses. A fabric reset alone clears the bit
and its enable. The core keeps running, and saturations during the reset wait
in the core, so they will show after it, within the bound of *Crossing
timing* from the rise of ``fab_rst_n``.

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
``NOTCH_FREQ`` write to a disabled     Kept. ``NOTCH_FREQ`` reads it back once
notch                                  the load is decided, and enabling the
                                       notch starts it there.
A fixed notch (its enable, ``fixed``   Free. The search takes the fixed notches
or frequency) or ``THRESHOLD``         once as it starts, about 9,990 cycles
changed in the core from 9,000 cycles  after the first captured word, and
after the first captured word of a     compares each candidate with the
spectrum until it publishes            threshold in force when it reaches the
                                       candidate. The spectrum may use the old
                                       or the new fixed notches, and the old
                                       threshold for some bins and the new one
                                       for the others.
A plateau of more than two bins above  Its right bin is the candidate, as for a
``THRESHOLD``                          plateau of two (:doc:`plan`, *Peak
                                       search*). The refinement takes the left
                                       neighbour, of equal power, so the
                                       frequency lies half a bin below that
                                       bin.
Spectrum start while a spectrum runs   Ignored.
``COMMAND`` write and ``cor_hunt``     One spectrum.
together
``cor_acq`` while a window             Ignored.
accumulates, or while an ended
window waits for its regeneration
``cor_acq`` while a window waits for   The waiting window is dropped and the
``cor_sfd``                            other window accumulates.
``cor_hunt`` while a window            The window is dropped (abort), also while
accumulates or waits for ``cor_sfd``   the other window streams. ``cor_hunt``
                                       never stops a stream. Waiting loads act
                                       at the next symbol word at which the CIR
                                       is idle.
``cor_hunt`` while a ``cor_acq`` is    The ``cor_acq`` is cleared.
armed and no window accumulates or
waits
``cor_hunt`` and ``cor_acq`` acting    ``cor_hunt`` wins. The ``cor_acq`` is not
in the same cycle                      armed, and a window that accumulates or
                                       waits for ``cor_sfd`` is aborted.
``cor_sfd`` acting just before the     One that acts at word ``S - 1`` or
symbol word ``S`` at which an armed    earlier is not counted for the new
``cor_acq`` acquires                   window. If a window waits for
                                       ``cor_sfd``, it ends that window, which
                                       streams, and the armed ``cor_acq`` is
                                       cleared. One that acts from word ``S``
                                       on counts for the new window, and a
                                       waiting window is dropped.
Regeneration still reading when the    Reads already issued complete, the
next accumulation's period 1 starts    newest beat carries ``cor_tap_last``,
                                       and ``overrun`` is set.
Abandon while ``cor_tap_ready`` is     Free. The stream ends with
high, or within 16 cycles after it     ``cor_tap_last`` after 1 to 7 beats more
was last high                          than were taken before the abandon, and
                                       ``overrun`` is set. With 7 or fewer of
                                       its 508 beats not yet taken, the stream
                                       may instead have been read whole, and it
                                       then runs to 508 beats without
                                       ``overrun``.
Abandon and the regeneration start     Never within 131 cycles of the start,
                                       because the accumulation that abandons a
                                       stream is acquired after it starts.
Core reset during a stream             The stream stops without a last beat.
Command write while ``core_ready`` is  ERROR response, no effect.
low
Command write answered OKAY, and a     Dropped. It never acts after the reset
core reset before it lands             (see *Crossing timing*).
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

The speed grade runs ``core_clk`` at 137.28 MHz (7.2843 ns) and keeps every
port, register and bit of the rated grade. The fabric clock stays at 76.8 MHz,
and the port budgets in ns are those of the rated grade. These differ:

==================================  ==============  ==============
figure                              rated           speed grade
==================================  ==============  ==============
``core_clk``                        124.8 MHz       137.28 MHz
notch update, from the edge that    5 cycles        6 cycles
loads a symbol's last word
a ``NOTCH_AMP`` write applies from  word ``S + 4``  word ``S + 5``
the symbol word ``S`` that takes
it
loads, releases and frequency       word ``S + 4``  word ``S + 4``
steps act from
least spacing of symbol words for   18 words        19 words
a frequency loop step
``scan_in[0:6]``,                   2.0 ns          1.82 ns
``scan_out[0:6]`` in functional
mode
==================================  ==============  ==============

Software that writes ``NOTCH_AMP`` and reads the notched samples back sees
the new amplitude one word later. *Crossing timing* gives the crossing's
bounds at both clocks. A read placed a fixed number of fabric cycles after an
event in the core can return the old or the new value depending on the phase
of the transfer, in either grade.
