Unit interfaces
===============

The block is built from the units below. Each unit is one module in its own
file under ``rtl/``. This note fixes the signals between units, so that the
units can be written and tested apart. Port behaviour at the block and lane
edges is in the interface specification.

Lane partition
--------------

.. code-block:: text

   eg_* --> lane_eg --> replay_buf (2 SRAMs) --> tx_pkt --> pcs_tx --> sd_tx_*
                            ^                      ^
                            |                      |
                         tx_sched <------------ link_ctrl
                            ^                      ^
                            |                      |
   in_* <-- reasm_buf <-- rx_pkt <-------------- pcs_rx <-- sd_rx_*
            (2 SRAMs)

``sas_lane`` contains only instances and the wires between them.

Transmit blocks (tx_pkt to pcs_tx)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``txb_data[127:0]``
     - tx_pkt
     - Block payload before scrambling; dword 0 in [31:0]
   * - ``txb_ctrl``
     - tx_pkt
     - 1: control block (sync header ``1 0``); 0: data block
   * - ``txb_valid``
     - tx_pkt
     - A block is offered
   * - ``txb_ready``
     - pcs_tx
     - One-cycle pulse: pcs_tx takes a block in this cycle

In a cycle with ``txb_ready`` high, pcs_tx takes the offered block if
``txb_valid`` is high, and otherwise makes an idle block in its place. tx_pkt
therefore keeps a block offered whenever a packet is waiting. ``txb_ready``
pulses about once in 9.4 cycles at the 24G strobe rate, and never in two
consecutive cycles.

Receive blocks (pcs_rx to rx_pkt)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``rxb_data[127:0]``
     - pcs_rx
     - Descrambled payload; dword 0 in [31:0]
   * - ``rxb_ctrl``
     - pcs_rx
     - The sync header was ``1 0``
   * - ``rxb_bad``
     - pcs_rx
     - The block is part of an uncorrectable codeword, or the pair phase is
       not yet fixed
   * - ``rxb_valid``
     - pcs_rx
     - One-cycle pulse; at least four cycles lie between pulses
   * - ``rx_lock``
     - pcs_rx
     - Block lock, level
   * - ``st_cw_corrected``, ``st_cw_bad``
     - pcs_rx
     - Event pulses

Receive side to transmit side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All are registered outputs of rx_pkt or reasm_buf, and ``s`` is the slot.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``far_ack_valid[1:0]``, ``far_ack[9:0]``
     - rx_pkt
     - A good packet gave slot ``s``'s ack total ``far_ack[5s+4:5s]`` (DATA
       of that slot, STATUS, or INIT)
   * - ``far_credit_valid[1:0]``, ``far_credit[9:0]``
     - rx_pkt
     - The same for the credit total
   * - ``far_nak[1:0]``
     - rx_pkt
     - With ``far_ack_valid``: the STATUS asks for a resend from ``far_ack``
   * - ``far_init``
     - rx_pkt
     - A good INIT arrived; its flags are on ``far_init_seen``,
       ``far_init_ready`` and ``far_init_fresh``
   * - ``far_data_ok``
     - rx_pkt
     - A DATA packet was accepted (the link state is no longer at zero)
   * - ``near_expected[9:0]``
     - rx_pkt
     - Next expected sequence number of each slot
   * - ``near_nak_req[1:0]``
     - rx_pkt
     - Pulse: send a NAK for slot ``s``
   * - ``near_status_req``
     - rx_pkt
     - Pulse: a duplicate arrived, send a STATUS
   * - ``near_credit[9:0]``
     - reasm_buf
     - Receive slots freed for each slot, modulo 32

``far_ack_valid`` and the others are only given while ``link_ready`` is high,
except ``far_init``, which is given in both link states.

Link control to the receive side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Signal
     - From
     - Meaning
   * - ``link_ready``
     - link_ctrl
     - The link is ``READY``; rx_pkt accepts DATA and STATUS only then
   * - ``link_flush``
     - link_ctrl
     - Level, at least one cycle: return the receive side to zero (empty
       buffers, expected and credit totals zero), and end a frame that is open
       at the ingress port with an ``err`` beat

Transmit buffer
~~~~~~~~~~~~~~~

Each slot's SRAM holds 16 packet slots of eight 64-bit words; word address
``{packet_slot[3:0], word[2:0]}``, word ``w`` holding payload dwords ``2w`` and
``2w+1``. A packet slot's descriptor (``count``, ``sof``, ``eof``) is kept in
flops beside the SRAM. Pointers are five bits, modulo 32: ``write`` (next slot
that the transport fills), ``send`` (next to send), ``new`` (next never sent)
and ``ack`` (oldest unacknowledged), with ``ack <= send <= new <= write <= ack +
16`` in modulo order.

The receive buffer is laid out in the same way, with ``write`` (next slot to
fill from the line) and ``read`` (next slot to forward). rx_pkt writes a
packet's payload into the next slot as it arrives, only if its header finds
that slot freed (``buf_wr_en``, ``buf_wr_addr``, ``buf_wr_data``, with
``buf_start`` at its first word), and commits it with ``buf_commit`` and its descriptor
(``buf_slot``, ``buf_count``, ``buf_sof``, ``buf_eof``) once the CRC is good
and the link is ready. reasm_buf takes the frame CRC as payload is written and
keeps the result with the slot.

Block top
---------

.. code-block:: text

   tp_eg* / tp_in* <--> port_map <--> lanes
                           ^
                           | core-domain table and status
   ahb_* <--> ahb_regs <--> cfg_cross, stat_cross

Configuration in the core domain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``N`` is ``2 * LANES``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - From
     - Meaning
   * - ``cfg_loaded``
     - cfg_cross
     - The table has been taken once since the core reset
   * - ``cfg_conn_enable[N-1:0]``
     - cfg_cross
     - Requested enables
   * - ``cfg_conn_channel[2N-1:0]``, ``cfg_conn_width[2N-1:0]``
     - cfg_cross
     - Requested channel and width code, two bits for each connection
   * - ``cfg_link_reset[LANES-1:0]``, ``cfg_replay_timeout[11:0]``
     - cfg_cross
     - Lane controls
   * - ``conn_enable[N-1:0]``, ``conn_idle[N-1:0]``,
       ``conn_channel[2N-1:0]``, ``conn_width[2N-1:0]``
     - port_map
     - Applied values and idle state, for ``CONN_STATUS``
