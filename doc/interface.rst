Aralia-FOHT interface
=====================

The top level is ``aralia_foht`` with two parameters. ``MARKER_BITS`` is the
number of marker bits compared at each offset (32 to 120, 64 planned).
``SCAN_CHAINS`` is the number of scan chains. Behaviour behind the ports is
given in the specification (doc/specification.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_rx0`` to ``clk_rx3``
     - in
     - 1
     -
     - member clocks
   * - ``rst_rx0_n`` to ``rst_rx3_n``
     - in
     - 1
     - none
     - member resets, active low
   * - ``rx0_data`` to ``rx3_data``
     - in
     - 160
     - ``clk_rxK``
     - member words, bit 0 first in time
   * - ``clk_core``, ``rst_core_n``
     - in
     - 1
     -
     - core clock and reset
   * - ``clk_mgmt``, ``rst_mgmt_n``
     - in
     - 1
     -
     - management clock and reset
   * - ``grp_data``
     - out
     - 640
     - ``clk_core``
     - group word, member K at bits 160K+159 to 160K
   * - ``grp_marker``
     - out
     - 128
     - ``clk_core``
     - marker bits, member K at bits 32K+31 to 32K
   * - ``grp_valid``
     - out
     - 1
     - ``clk_core``
     - the group word is valid
   * - ``txf_rpf``
     - out
     - 1
     - ``clk_core``
     - remote PHY fault for the transmit framer
   * - ``txf_fcc_valid``, ``txf_fcc_member``, ``txf_fcc_data``
     - out
     - 1, 2, 8
     - ``clk_core``
     - FCC byte stream
   * - ``txf_osmc_valid``, ``txf_osmc_member``, ``txf_osmc_data``
     - out
     - 1, 2, 8
     - ``clk_core``
     - OSMC byte stream
   * - ``txf_tod_valid``, ``txf_tod_stamp``
     - out
     - 1, 64
     - ``clk_core``
     - time of day at each multiframe start
   * - ``tod``
     - in
     - 64
     - ``clk_core``
     - time of day
   * - ``reg_req``, ``reg_write``
     - in
     - 1
     - ``clk_mgmt``
     - request and its direction (1 is a write)
   * - ``reg_addr``
     - in
     - 16
     - ``clk_mgmt``
     - byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``clk_mgmt``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``clk_mgmt``
     - acknowledge, one cycle
   * - ``reg_rdata``
     - out
     - 32
     - ``clk_mgmt``
     - read data, valid with ``reg_ack``
   * - ``ft_in``
     - in
     - 544
     - ``clk_core``
     - transmit framer bus
   * - ``ft_out``
     - out
     - 544
     - ``clk_core``
     - ``ft_in`` two cycles later
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``SCAN_CHAINS``
     - ``scan_clk``
     - scan chain ends
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at every clock root
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock

Register port
-------------

A request is accepted in a ``clk_mgmt`` cycle in which ``reg_req`` is 1,
``reg_ack`` is 0 and the management domain is out of reset. A write takes
effect at the end of that cycle. ``reg_ack`` is 1 for exactly the next cycle,
with ``reg_rdata`` carrying the read data, or zero for a write. ``reg_rdata``
is zero whenever ``reg_ack`` is 0. The requester holds ``reg_req``,
``reg_write``, ``reg_addr`` and ``reg_wdata`` until it sees ``reg_ack``; a
requester that keeps ``reg_req`` high starts its next transfer in the cycle
after the acknowledge, so the port accepts one transfer every two cycles. An
address that is not in the map reads zero and ignores writes, and is still
acknowledged. While the management domain is in reset no request is accepted
and none is remembered.

Register map
------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - read
     - 0x464F4854
     - block identifier
   * - 0x0004
     - ``CONTROL``
     - read, write
     - 0x0000001F
     - 3:0 ``rx_enable`` per member; 4 ``align_enable``
   * - 0x0008
     - ``GID``
     - read, write
     - 0
     - 19:0 expected group identifier
   * - 0x000C
     - ``PID``
     - read, write
     - 0x03020100
     - 8K+7:8K expected PID of member K
   * - 0x0010
     - ``MAP``
     - read, write
     - 0x03020100
     - 31:0 expected member map
   * - 0x0014
     - ``AVAIL``
     - read, write
     - 0
     - 7:0 expected AVAIL
   * - 0x0018
     - ``CONFIG_STATUS``
     - read
     - 0x1F
     - 3:0 update pending for member K; 4 update pending for the core
   * - 0x0020
     - ``STATUS``
     - read
     - see text
     - 3:0 in frame; 7:4 multiframe locked; 11:8 member lost; 12 aligned;
       13 skew alarm; 14 RPF; 15 last overhead check mismatched, kept at a
       check that judges no member
   * - 0x0100 + 0x10K
     - ``CRC_ERR_K``
     - read, write clears
     - 0
     - 15:0 CRC errors of member K
   * - 0x0104 + 0x10K
     - ``OOF_K``
     - read, write clears
     - 0
     - 15:0 loss-of-frame events of member K
   * - 0x0108 + 0x10K
     - ``OVF_K``
     - read, write clears
     - 0
     - 15:0 overflow events of member K
   * - 0x0140
     - ``ALIGN_LOSS``
     - read, write clears
     - 0
     - 15:0 alignment losses
   * - 0x0144
     - ``SKEW_ALARM``
     - read, write clears
     - 0
     - 15:0 rises of the skew alarm
   * - 0x0148
     - ``OH_MISMATCH``
     - read, write clears
     - 0
     - 15:0 overhead checks that mismatched
   * - 0x014C
     - ``MEMBER_LOST``
     - read, write clears
     - 0
     - 15:0 member clock losses, all members

Unused bits read zero. ``STATUS`` bits come through synchronizers and lag the
logic by up to three ``clk_mgmt`` cycles. In-frame and multiframe-locked bits
read 0 for a member that is lost or in reset. After all resets ``STATUS``
reads 0x4000 (RPF set, nothing in frame).

RPF in release 1.2 and from ECO 1 on
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``txf_rpf`` and ``STATUS`` bit 14 carry the same RPF, the bit three
``clk_mgmt`` cycles later at most. ECO 1 changes only when RPF clears.
Release 1.3 holds ECO 1 as a functional ECO, and from release 1.4 on the RTL
holds it, so the column from ECO 1 is the block's behavior.

.. list-table::
   :header-rows: 1

   * - RPF
     - Release 1.2
     - From ECO 1
   * - Clears
     - at a good overhead check
     - at the second of two consecutive good checks, with no status fault
       between them, in the cycle after the group word that carries
       ``crc_word``
   * - Sets
     - at a mismatch, and in any cycle with a status fault
     - at a mismatch, in the cycle after the group word that carries
       ``crc_word``, and in any cycle with a status fault
   * - After a core reset
     - 1
     - 1, and the first good check after it does not clear RPF

A good check, a status fault and the full list of cases are defined in the
specification, section Overhead unit, RPF from ECO 1. A transmit framer
sees RPF clear at least one frame later than in release 1.2 after the far end
recovers.

After a management reset every domain is sent the default configuration once,
so that a domain whose clock was stopped through the reset also returns to the
defaults. ``CONFIG_STATUS`` therefore reads 0x1F after the reset and clears as
the domains acknowledge, about 19 ``clk_mgmt`` cycles after the pin rises when
all clocks run. A domain whose clock is stopped keeps its bit set.

Counters are 16 bits and stop at 0xFFFF. Any write to a counter clears it. A
read does not clear a counter.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - counter clear and event in one cycle
     - the counter reads 1 afterwards: the clear applies first and the event
       is counted
   * - event while the counter is at 0xFFFF
     - the counter stays at 0xFFFF
   * - events of several members on one shared counter (``MEMBER_LOST``) in
       one cycle
     - each is counted, so the counter rises by the number of events
   * - read of a counter in the cycle an event arrives
     - the read returns the value before the event
   * - configuration write while an update to a domain is pending
     - the register takes the write at once; the domain gets the newest value
       after it acknowledges the pending one
   * - configuration write while a domain's clock is stopped
     - the update stays pending, shown in ``CONFIG_STATUS``, and is taken when
       the clock returns
   * - request during a management reset
     - not accepted and not remembered; the requester keeps ``reg_req`` high
       and it is accepted in the third cycle after the reset pin rises
   * - ``reg_req`` held high after an acknowledge
     - a new transfer, accepted in the cycle after the acknowledge
   * - several offsets match in one window
     - the lowest offset is taken
   * - member word and full buffer
     - the word is dropped and one overflow event is counted for the frame
   * - multiframe start of a member during an open window that already holds
     that member
     - ignored by that window
