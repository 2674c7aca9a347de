.. ===========================================================================
.. interface.rst : ports, registers and test access of Coney-SCE
.. ===========================================================================

===========================
Coney-SCE interface
===========================

1 Top-level ports
=================

The ports of ``sce_top`` are grouped by interface. Budgets are percentages of
the named clock's period, counted from the mean clock arrival at the port
registers. Every input is driven by BUFx2_ASAP7_75t_R and every output drives
4 fF.

=====================  =====  ======  ===========  =======  ========  ===========================================
Port                   Dir    Width   Clock        Input    Output    Function
=====================  =====  ======  ===========  =======  ========  ===========================================
``core_clk``           in     1       (clock)                         core clock
``core_rst_n``         in     1       async                           core reset, active low
``fab_clk``            in     1       (clock)                         fabric clock
``fab_rst_n``          in     1       async                           fabric reset, active low
``tap_tck``            in     1       (clock)                         test clock
``tap_trst_n``         in     1       async                           TAP reset, active low
``det_valid``          in     1       core_clk     50%                detector beat valid
``det_ready``          out    1       core_clk              40%       detector beat accepted
``det_data``           in     128     core_clk     50%                eight pixels
``det_last``           in     1       core_clk     50%                last beat of a view
``det_kset``           in     4       core_clk     50%                kernel set, sampled on a view's first beat
``rep_valid``          in     1       core_clk     45%                replay beat valid
``rep_ready``          out    1       core_clk              40%       replay beat accepted
``rep_data``           in     128     core_clk     45%                eight replayed pixels
``rep_last``           in     1       core_clk     45%                last beat of a replayed view
``out_valid``          out    1       core_clk              40%       corrected beat valid
``out_ready``          in     1       core_clk     50%                corrected beat accepted
``out_data``           out    128     core_clk              40%       eight corrected pixels
``out_last``           out    1       core_clk              40%       last beat of a view
``ahb_hsel``           in     1       fab_clk      50%                AHB-Lite slave select
``ahb_haddr``          in     16      fab_clk      50%                byte address
``ahb_htrans``         in     2       fab_clk      50%                transfer type
``ahb_hwrite``         in     1       fab_clk      50%                write
``ahb_hsize``          in     3       fab_clk      50%                size, only 2 (word) is accepted
``ahb_hburst``         in     3       fab_clk      50%                burst, ignored
``ahb_hprot``          in     4       fab_clk      50%                protection, ignored
``ahb_hwdata``         in     32      fab_clk      50%                write data
``ahb_hready``         in     1       fab_clk      50%                bus ready
``ahb_hreadyout``      out    1       fab_clk               50%       slave ready
``ahb_hrdata``         out    32      fab_clk               50%       read data
``ahb_hresp``          out    1       fab_clk               50%       0 OKAY, 1 ERROR
``fab_irq``            out    1       fab_clk               50%       interrupt, level, active high
``tap_tms``            in     1       tap_tck      40%                TAP mode select
``tap_tdi``            in     1       tap_tck      40%                TAP data in
``tap_tdo``            out    1       tap_tck               40%       TAP data out, changes on the falling edge
``scan_in``            in     16      core_clk     40%                scan channel inputs
``scan_out``           out    16      core_clk              40%       scan channel outputs
``scan_en``            in     1       static                          scan enable, constant in each mode
``scan_mode``          in     1       static                          scan mode, constant in each mode
=====================  =====  ======  ===========  =======  ========  ===========================================

2 Streams
=========

The three streams are valid/ready streams. A beat transfers on a rising
``core_clk`` edge where valid and ready are both high. A source may not
withdraw or change a beat while valid is high and ready is low, except while
``core_rst_n`` is low or a BIST run is under way (section 5). ``det_ready``
and ``rep_ready`` may be low for any number of cycles, and ``out_valid`` does
not wait for ``out_ready``.

In steady state the engine holds three views in flight: one being binned,
one in its passes and one being replayed. When the replay lags, up to four
can be held: two finished scatter maps waiting for replay, one binned view
waiting for a scatter bank and one being binned. ``det_ready`` is low while both bin banks are full,
which happens when binning runs more than one view ahead of the passes.
``rep_ready`` is low until the scatter map of the next view in order is
complete, while the output stage is full, and while the upsampler loads the
next map row. The row loads take 30 cycles in each of pixel rows 5, 9, ...,
121 and 2 in the row after, about 960 cycles a view, and a replayed view
takes about 17,340 cycles with ``out_ready`` high. Back-pressure on
``out_ready`` stops the replay stream and nothing else. Framing by beat count
is given in the plan, section 5.4.

Because the passes of a view cannot start until the scatter bank that they
write is free, the replay of view ``n`` must complete before the passes of
view ``n + 2`` start. A frame store that replays no view therefore stops the
detector stream after two further views. This is the only coupling between
the streams.

3 AHB-Lite slave
================

The slave answers on ``fab_clk`` and bridges every access to the core domain
with a four-phase handshake, so each transfer has about five ``fab_clk``
wait states. Only word transfers
(``ahb_hsize = 2``) to mapped addresses are accepted. Every other transfer
ends with a two-cycle ERROR response: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. IDLE and BUSY transfers get a zero-wait
OKAY.

A transfer also ends with ERROR when the core domain is in reset or enters
reset before it completes, when the fabric domain is in reset or enters reset
before it completes, and when it addresses a memory window while the windows
are closed (section 4.3). After a core reset, a transfer addressed up to the
third ``fab_clk`` edge after ``core_clk`` edge ``j+2`` may still end with
ERROR, with edges counted as in the plan, section 5.3.

A write that ends with ERROR because of a fabric reset may or may not have
taken effect. One that ends with ERROR because of a core reset may or may not
have taken effect when it addressed a memory window, and a register write is
undone by the core reset in any case. Reads that end with ERROR return zero.

``ahb_hreadyout`` is high whenever no transfer is in its data phase,
including while either domain is in reset. After power-up this holds from
edge ``k+5`` of the power-up fabric reset (plan, section 5.3).

4 Registers and memory windows
==============================

4.1 Address map
---------------

The address space has the following regions.

=====================  ============================  ======================
Byte address           Region                        Access
=====================  ============================  ======================
0x0000 to 0x003F       registers                     section 4.2
0x1000 to 0x13FF       thickness table ``u_thk``     256 words, read/write
0x1400 to 0x17FF       amplitude table ``u_amp``     256 words, read/write
0x4000 to 0x7FFF       kernel memories               section 4.4
all else               unmapped                      ERROR
=====================  ============================  ======================

4.2 Registers
-------------

Every register is 32 bits wide and lives in the core domain. Fields not listed
read as zero and ignore writes.

=======  ================  ======  =============  ==============================================
Offset   Name              Access  Reset          Fields
=======  ================  ======  =============  ==============================================
0x00     ID                RO      0x5CE0_0100    engine identifier and version
0x04     CTRL              RW      0x0000_0020    0 ENABLE: accept new views;
                                                  5:4 PASSES: passes a view minus 1
0x08     STATUS            RO      0x0000_0000    0 BUSY: a view in flight; 1 BIST: a BIST run
                                                  under way; 4:2 VIEWS: views in flight (0 to 4)
0x0C     IRQ_STATUS        W1C     0x0000_0000    0 VIEW_DONE: a scatter map completed;
                                                  1 DET_LEN; 2 REP_LEN; 3 ECC_SEC: a single
                                                  error corrected; 4 ECC_DED: a double error
0x10     IRQ_ENABLE        RW      0x0000_0000    one enable bit for each IRQ_STATUS bit
0x14     PMIN              RW      0x0000_0010    15:0 lower bound of ``P``
0x18     SHIFT             RW      0x0000_0010    4:0 right shift of the summed results
0x1C     TH0               RW      0x0000_4000    15:0 first group threshold
0x20     TH1               RW      0x0000_8000    15:0 second group threshold
0x24     TH2               RW      0x0000_C000    15:0 third group threshold
0x28     VIEW_COUNT        RO      0x0000_0000    31:0 scatter maps completed since reset
0x2C     ECC_COUNT         RO      0x0000_0000    15:0 single errors, 31:16 double errors, each
                                                  saturating
0x30     ECC_TEST          RW      0x0000_0000    0 FLIP1: flip bit 0 of every bin and scatter
                                                  word written; 1 FLIP2: flip bits 0 and 1.
                                                  FLIP2 takes precedence over FLIP1
=======  ================  ======  =============  ==============================================

``fab_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, two
to three ``fab_clk`` cycles after the bit changes, and low during a fabric
reset (plan, section 5.3). PMIN, SHIFT, TH0 to TH2 and PASSES are sampled
when the initial weights of a view start, so a write during a view acts on
the next view. The kernel set is taken from
``det_kset`` on the view's first beat and handed to the partitions when the
passes start. ENABLE acts at
the next view boundary of the detector stream: a view already begun is binned
to its end. IRQ_STATUS bits set by the engine in the same cycle as a W1C write
of the same bit stay set.

4.3 Memory windows
------------------

The tables and kernel memories are open to AHB only while CTRL.ENABLE is 0,
STATUS.BUSY is 0 and no BIST run is under way. A window access at any other
time ends with ERROR and has no effect. Table words hold the base in bits 15:0
and the signed slope in bits 31:16 (plan, section 2.4).

4.4 Kernel memories
-------------------

Byte address ``0x4000 + 0x1000 * p + 16 * word + 4 * part`` reaches 32-bit
part ``part`` (0 to 3) of 128-bit word ``word`` (0 to 255) of partition ``p``.
A write to parts 0 to 2 goes to a staging register of that partition, and a
write to part 3 writes the word ``{part 3, staging 2, staging 1, staging 0}``.
A read returns the addressed part of the stored word. Taps are signed 16-bit
values laid out as the plan's section 4 gives.

5 Test access port
==================

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It has no
boundary register, because the chip's TAP controller reaches the engine
through its own chain. Capture-IR loads ``0001``.

===============  =======  =============  ====================================================
Instruction      Code     Data register  Function
===============  =======  =============  ====================================================
IDCODE           0010     32 bits        0x05CE_0001; the manufacturer field (11:1) is
                                         zero until the chip team assigns it
BIST_CTRL        1000     6 bits         0 START; 5:1 MASK, one bit for the top and each
                                         partition (1 top, 2 to 5 ``u_part0`` to ``u_part3``)
BIST_STATUS      1001     38 bits        27:0 FAIL per macro; 32:28 DONE; 37:33 BUSY, one bit
                                         each for the top and ``u_part0`` to ``u_part3``
BYPASS           1111     1 bit          bypass; also every unlisted code
===============  =======  =============  ====================================================

After Test-Logic-Reset, entered through TMS or ``tap_trst_n``, the IR holds
IDCODE and BIST_CTRL is 0. BIST_CTRL captures its current value and takes the
shifted value at Update-DR. A rising START bit starts the controllers that
MASK selects, three to four ``core_clk`` cycles after Update-DR, and a START
already high starts nothing. A start clears the DONE and FAIL bits and zeroes
the macros of the controllers that MASK selects. The other controllers keep
their bits and their macros' contents. DONE and FAIL bits hold until their
controller's next start or a core reset, which clears them.

BIST_STATUS captures the status, synchronized to TCK, and ignores Update-DR.
A capture that shows a controller's DONE bit set also shows that controller's
final FAIL bits and its BUSY bit clear, even in the cycles around a start.

The FAIL bits are numbered as follows: 0 to 3 ``u_bin0`` to ``u_bin3``, 4 and 5
``u_sct0`` and ``u_sct1``, 6 ``u_thk``, 7 ``u_amp``, and for partition ``p``
``8 + 5p`` to ``11 + 5p`` its ``u_img0`` to ``u_img3`` and ``12 + 5p`` its
``u_krn``.

A BIST run flushes the datapath as a core reset does, but keeps the
registers. ``det_ready`` and ``rep_ready`` are low from ``core_clk`` edge 6
after Update-DR (edge 8 when MASK leaves out the top) until the run ends, and
beats taken before then belong to the views that the run flushes. Either edge
can be one later when the START synchronizer resolves late. While the run is
under way, ``out_valid`` is low and the memory windows answer ERROR. After
it, the streams restart at the first beat of a view, and the tables and
kernels that it tested hold zeros and must be loaded again. BIST ignores
``scan_en``. It must run with ``scan_mode`` low, because in scan mode every
macro is held disabled.

6 Partition ports
=================

``sce_part`` has only ``core_clk``. Its pins stand on its west edge. The top
drives every input from a register and takes every output into a register,
except the static ``scan_en``, ``scan_mode`` and ``grp_id``.

==================  =====  ======  ===========================================================
Port                Dir    Width   Function
==================  =====  ======  ===========================================================
``core_clk``        in     1       core clock
``core_rst_n``      in     1       synchronized core reset, active low, synchronous
``grp_id``          in     2       thickness group of this partition, tied at the top
``cmd_start``       in     1       one-cycle pulse: start the passes of a view
``cmd_kset``        in     4       kernel set of the view, with ``cmd_start``
``cmd_passes``      in     3       passes of the view (1 to 4), with ``cmd_start``
``cmd_flush``       in     1       while high, every unit but the BIST controller is held in
                                   its reset state (a BIST run at any level)
``sts_busy``        out    1       high from ``cmd_start`` until the last result is sent
``sts_stall``       out    1       the window-row interlock is waiting
``img_valid``       in     1       a weight arrives
``img_init``        in     1       1: an initial weight of a view; 0: a pass update
``img_index``       in     12      sample index ``n``
``img_weight``      in     15      ``w``
``img_group``       in     2       ``g``; the partition stores ``w`` where ``g = grp_id``,
                                   else zero
``res_valid``       out    1       a result is sent
``res_index``       out    12      sample index of the result
``res_data``        out    40      ``R_p``
``krn_valid``       in     1       kernel access, only while ``sts_busy`` is low
``krn_write``       in     1       1 write, 0 read
``krn_addr``        in     10      word 9:2, part 1:0
``krn_wdata``       in     32      write data
``krn_rvalid``      out    1       read data valid, three cycles after the access
``krn_rdata``       out    32      read data
``bist_start``      in     1       one-cycle pulse: start March C- on the five macros
``bist_busy``       out    1       BIST under way
``bist_done``       out    1       BIST finished, held until the next start or
                                   ``core_rst_n``
``bist_fail``       out    5       0 to 3 ``u_img0`` to ``u_img3``, 4 ``u_krn``
``scan_en``         in     1       scan enable
``scan_mode``       in     1       scan mode
``scan_in``         in     16      chain inputs
``scan_out``        out    16      chain outputs
==================  =====  ======  ===========================================================

Initial weights arrive in raster order of a view, and updates in raster order
of each pass. The top sends ``cmd_start`` once rows 0 to 4 of the initial
weights have been sent, and the first initial weight of the next view only
after the last update of the current view. Results leave in raster order, one
a cycle at most, with ``res_index`` counting through each pass. Updates and
initial weights share the ``img_`` port, and the top gives updates priority.
An update reaches the ``img_`` pins 16 cycles (west) or 17 cycles (east) after
its result left the ``res_`` pins, and the partition accepts any latency from
4 to 17 cycles, which keeps the whole loop within 20 stages.

A kernel read issued with ``krn_valid`` in cycle ``c`` returns with
``krn_rvalid`` in cycle ``c + 3``, and accesses may follow back to back.
``sts_busy`` rises within two cycles of ``cmd_start``. One cycle of
``cmd_flush`` high or ``core_rst_n`` low is enough to reset the partition.
After ``cmd_flush`` falls or ``core_rst_n`` rises, every input is accepted
from the next cycle on.

The registers at the pins of ``u_part0`` and ``u_part2`` are in ``sce_west``,
and those of ``u_part1`` and ``u_part3`` in ``sce_east``. The following table
gives the cycles between each group of pins and the register of the top that
drives or reads it. They are equal for the four partitions except on the
``img_`` pins, where the east pair is one cycle behind (plan, section 6).

===================================  ====================================  ======  ======
Pins                                 Register of the top                   West    East
===================================  ====================================  ======  ======
``core_rst_n``                       core reset synchronizer               1       1
``cmd_*``                            ``sce_seq``                           1       1
``img_*``                            broadcast register of ``sce_rwt``     0       1
``krn_valid`` to ``krn_wdata``       window registers of ``sce_cfg``       1       1
``bist_start``                       start edge of ``sce_bist_ctl``        1       1
``krn_rvalid``, ``krn_rdata``        ``sce_cfg``                           2       2
``bist_busy`` to ``bist_fail``       ``sce_bist_ctl``                      2       2
===================================  ====================================  ======  ======

The partitions therefore leave reset one cycle after the top and start a
view one cycle after ``sce_seq`` raises ``cmd_start``. Every partition's
BIST controller starts in the same cycle as the top's. A kernel window read
returns to ``sce_cfg`` six cycles after ``sce_cfg`` raises ``krn_valid``, and
the bridge waits for it without a time limit. Neither the reset register
nor ``reset_sync`` is bypassed in scan mode: every reset behind them is
synchronous, so the scan chains load them like other flops. The
``sts_`` outputs are registered at the pins and not used by the top.

7 Requests that meet
====================

Wherever two requests can meet on one address or resource, the outcome is as
follows.

=============================================  ==================================================
Case                                           Outcome
=============================================  ==================================================
AHB access to a table or kernel memory while   ERROR, no effect (section 4.3)
the engine is enabled, busy or in BIST
Configuration register written during a view   acts on the next view (section 4.2)
CTRL.ENABLE cleared during a view              the view is binned, processed and replayed
W1C write and a new IRQ event on one bit       the bit stays set
Back-pressure on ``out_ready``                 the replay stream stalls, no beat is lost
Stall of ``det_valid`` or ``rep_valid``        the engine waits, no time limit
Core reset in mid-transfer                     plan, section 5.3; AHB transfer ends with ERROR
Fabric reset in mid-transfer                   the transfer ends with ERROR, and a write may
                                               or may not have taken effect
TAP reset during BIST                          BIST goes on; BIST_CTRL reads idle
BIST start during traffic                      BIST runs at once and flushes the views in flight
Two views queued for one scatter bank          the passes wait (section 2)
=============================================  ==================================================
