// Self-checking testbench of sas_link, which drives and checks the block at its ports alone.
`timescale 1ns/1ps

module sas_link_tb;

  import sas_link_tb_pkg::*;

  localparam int LANES = 8;
  localparam int CONNS = 2 * LANES;
  localparam int CHANNELS = 4;
  localparam int WIRE_DELAY = 48;          // core cycles from SerDes capture to delivery
  localparam int RESET_GRACE = 4;          // core cycles for a pin reset to reach the ports
  localparam int SERDES_START = 16;        // core cycles from reset release to the first strobe
  localparam int FATE_NEVER = 2;           // taken and discarded by the block
  localparam int STATUS_GAP = 256 + 64;    // STATUS interval with the line's own delay variation
  localparam int CREDIT_SLACK = 8;         // slots freed while a header crosses the line or a beat the top
  localparam int INIT_OVERLAP = 148;       // a far end's packet sent this long before an INIT may still arrive after it
  localparam int STATUS_LATENCY = 100;     // a packet's delivery to the far end's report of it, two DATA packets at 24G

  // strobe patterns
  localparam int PATTERN_PAIRS = 0;        // 24G: 75 strobes in 188 cycles, in back-to-back pairs
  localparam int PATTERN_BURST5 = 1;       // 24G average in bursts of 5
  localparam int PATTERN_BURST25 = 2;      // 24G average in bursts of 25
  localparam int PATTERN_HALF16 = 3;       // 16 on and 16 off, the highest average allowed
  localparam int PATTERN_BURST80 = 4;      // 80 on and 80 off, the longest receive burst

  // line targets
  localparam int ARM_NONE = 0;
  localparam int ARM_LAST_DATA = 1;        // DATA packet with eof on the armed slot
  localparam int ARM_NAK = 2;              // STATUS with a NAK
  localparam int ARM_CREDIT = 3;           // STATUS that changes the armed slot's credit total
  localparam int ARM_MID_DATA = 4;         // the middle codeword of a DATA packet, header and last block kept

  // restart probe: a lane leaves zero with packets that never arrive, then loses block lock
  localparam int PROBE_OFF = 0;
  localparam int PROBE_ARMED = 1;          // lose every DATA packet, and at the first break the far end's headers
  localparam int PROBE_BROKEN = 2;         // lose every DATA packet until the lane leaves READY

  // forged DATA header
  localparam int FORGE_OFF = 0;
  localparam int FORGE_ARMED = 1;          // rewrite the next DATA packet of the other slot
  localparam int FORGE_PENDING = 2;        // its header is seen, its codeword not yet whole
  localparam int FORGE_DONE = 3;

  // registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LINK_RESET = 12'h004;
  localparam logic [11:0] REG_REPLAY_TIMEOUT = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_LINK_STATUS = 12'h014;
  localparam logic [11:0] REG_CONN_CFG = 12'h040;
  localparam logic [11:0] REG_CONN_STATUS = 12'h080;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  // PORTS
  logic                   core_clk;
  logic                   fab_clk;
  logic                   core_rst_n;
  logic                   fab_rst_n;
  logic                   scan_en;
  logic [2*LANES+1:0]     scan_in;
  wire  [2*LANES+1:0]     scan_out;

  wire  [40*LANES-1:0]    sd_tx_data;
  logic [LANES-1:0]       sd_tx_strobe;
  logic [40*LANES-1:0]    sd_rx_data;
  logic [LANES-1:0]       sd_rx_strobe;

  logic [3:0][63:0]       eg_data;
  logic [3:0][3:0]        eg_conn;
  logic [3:0]             eg_sof;
  logic [3:0]             eg_eof;
  logic [3:0]             eg_half;
  logic [3:0]             eg_valid;
  wire  [3:0]             eg_ready;
  wire  [3:0][15:0]       eg_credit;

  wire  [3:0][63:0]       in_data;
  wire  [3:0][3:0]        in_conn;
  wire  [3:0]             in_sof;
  wire  [3:0]             in_eof;
  wire  [3:0]             in_half;
  wire  [3:0]             in_err;
  wire  [3:0]             in_valid;
  logic [3:0]             in_ready;

  logic                   ahb_hsel;
  logic [11:0]            ahb_haddr;
  logic [1:0]             ahb_htrans;
  logic                   ahb_hwrite;
  logic [2:0]             ahb_hsize;
  logic [31:0]            ahb_hwdata;
  wire                    ahb_hready;
  wire  [31:0]            ahb_hrdata;
  wire                    ahb_hreadyout;
  wire                    ahb_hresp;
  wire                    ahb_irq;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // DESIGN
  sas_link dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .sd_tx_data     (sd_tx_data),
    .sd_tx_strobe   (sd_tx_strobe),
    .sd_rx_data     (sd_rx_data),
    .sd_rx_strobe   (sd_rx_strobe),
    .tp_eg0_data    (eg_data[0]),
    .tp_eg0_conn    (eg_conn[0]),
    .tp_eg0_sof     (eg_sof[0]),
    .tp_eg0_eof     (eg_eof[0]),
    .tp_eg0_half    (eg_half[0]),
    .tp_eg0_valid   (eg_valid[0]),
    .tp_eg0_ready   (eg_ready[0]),
    .tp_eg0_credit  (eg_credit[0]),
    .tp_eg1_data    (eg_data[1]),
    .tp_eg1_conn    (eg_conn[1]),
    .tp_eg1_sof     (eg_sof[1]),
    .tp_eg1_eof     (eg_eof[1]),
    .tp_eg1_half    (eg_half[1]),
    .tp_eg1_valid   (eg_valid[1]),
    .tp_eg1_ready   (eg_ready[1]),
    .tp_eg1_credit  (eg_credit[1]),
    .tp_eg2_data    (eg_data[2]),
    .tp_eg2_conn    (eg_conn[2]),
    .tp_eg2_sof     (eg_sof[2]),
    .tp_eg2_eof     (eg_eof[2]),
    .tp_eg2_half    (eg_half[2]),
    .tp_eg2_valid   (eg_valid[2]),
    .tp_eg2_ready   (eg_ready[2]),
    .tp_eg2_credit  (eg_credit[2]),
    .tp_eg3_data    (eg_data[3]),
    .tp_eg3_conn    (eg_conn[3]),
    .tp_eg3_sof     (eg_sof[3]),
    .tp_eg3_eof     (eg_eof[3]),
    .tp_eg3_half    (eg_half[3]),
    .tp_eg3_valid   (eg_valid[3]),
    .tp_eg3_ready   (eg_ready[3]),
    .tp_eg3_credit  (eg_credit[3]),
    .tp_in0_data    (in_data[0]),
    .tp_in0_conn    (in_conn[0]),
    .tp_in0_sof     (in_sof[0]),
    .tp_in0_eof     (in_eof[0]),
    .tp_in0_half    (in_half[0]),
    .tp_in0_err     (in_err[0]),
    .tp_in0_valid   (in_valid[0]),
    .tp_in0_ready   (in_ready[0]),
    .tp_in1_data    (in_data[1]),
    .tp_in1_conn    (in_conn[1]),
    .tp_in1_sof     (in_sof[1]),
    .tp_in1_eof     (in_eof[1]),
    .tp_in1_half    (in_half[1]),
    .tp_in1_err     (in_err[1]),
    .tp_in1_valid   (in_valid[1]),
    .tp_in1_ready   (in_ready[1]),
    .tp_in2_data    (in_data[2]),
    .tp_in2_conn    (in_conn[2]),
    .tp_in2_sof     (in_sof[2]),
    .tp_in2_eof     (in_eof[2]),
    .tp_in2_half    (in_half[2]),
    .tp_in2_err     (in_err[2]),
    .tp_in2_valid   (in_valid[2]),
    .tp_in2_ready   (in_ready[2]),
    .tp_in3_data    (in_data[3]),
    .tp_in3_conn    (in_conn[3]),
    .tp_in3_sof     (in_sof[3]),
    .tp_in3_eof     (in_eof[3]),
    .tp_in3_half    (in_half[3]),
    .tp_in3_err     (in_err[3]),
    .tp_in3_valid   (in_valid[3]),
    .tp_in3_ready   (in_ready[3]),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq)
  );

  // RUN STATE
  string        test_name;
  int unsigned  seed;
  real          period_ns;
  longint       cycle;
  longint       watchdog_cycles;
  bit           bench_live;
  int           errors;
  string        first_error;
  longint       fail_cycle;
  int           min_frames;
  bit           run_done;
  bit           verbose;

  // PSEUDO-RANDOM NUMBERS
  logic [63:0]  rng;

  function automatic int unsigned rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic bit chance(int percent);
    return (rand32() % 100) < percent;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // ERRORS
  function automatic void bench_error(string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
      fail_cycle = cycle + 200;
    end
    if (errors <= 12) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // STROBE PATTERNS
  bit           pattern_bits [5][188];
  int           pattern_length [5];

  function automatic void make_patterns();
    int start;
    for (int m = 0; m < 5; m++) begin
      for (int t = 0; t < 188; t++) pattern_bits[m][t] = 1'b0;
    end
    pattern_length[PATTERN_PAIRS] = 188;
    for (int j = 0; j < 37; j++) begin
      start = (j * 376) / 75;
      pattern_bits[PATTERN_PAIRS][start] = 1'b1;
      pattern_bits[PATTERN_PAIRS][start + 1] = 1'b1;
    end
    pattern_bits[PATTERN_PAIRS][185] = 1'b1;
    pattern_length[PATTERN_BURST5] = 188;
    for (int j = 0; j < 15; j++) begin
      start = (j * 188) / 15;
      for (int k = 0; k < 5; k++) pattern_bits[PATTERN_BURST5][start + k] = 1'b1;
    end
    pattern_length[PATTERN_BURST25] = 188;
    for (int j = 0; j < 3; j++) begin
      for (int k = 0; k < 25; k++) pattern_bits[PATTERN_BURST25][j * 63 + k] = 1'b1;
    end
    pattern_length[PATTERN_HALF16] = 32;
    for (int t = 0; t < 16; t++) pattern_bits[PATTERN_HALF16][t] = 1'b1;
    pattern_length[PATTERN_BURST80] = 160;
    for (int t = 0; t < 80; t++) pattern_bits[PATTERN_BURST80][t] = 1'b1;
  endfunction

  // SERDES AND LINE STATE
  typedef struct packed {
    logic [39:0]  word;
    logic [63:0]  due;
    logic [63:0]  index;
    logic [15:0]  epoch;
  } wire_word_t;

  int           lane_dst [LANES];          // lane whose receiver gets this lane's words
  int           lane_src [LANES];
  int           lane_pattern [LANES];
  int           lane_phase [LANES];
  bit           serdes_on;
  longint       serdes_resume;
  longint       serdes_time;
  bit           tx_take [LANES];
  bit           tx_live [LANES];
  wire_word_t   wire_queue [LANES][$];     // by source lane
  logic [39:0]  flip_ring [LANES][1024];   // bit flips for words not yet captured
  int           rx_shift [LANES];          // bits between the far end's word boundary and the receiver's
  logic [239:0] rx_window [LANES];         // last six words delivered, the newest on top
  logic [LANES-1:0] lane_held;             // LINK_RESET as written

  logic [299:0] tx_codeword [LANES];
  int           tx_fill [LANES];
  longint       tx_words [LANES];
  longint       tx_blocks [LANES];
  logic [57:0]  tx_scrambler [LANES];
  logic [15:0]  tx_epoch [LANES];
  int           tx_packet_left [LANES];
  logic [31:0]  tx_packet [LANES][20];
  bit           tx_busy [LANES][256];
  logic [4:0]   tx_credit_seen [LANES][2];
  int           tx_data_packets [LANES][2];
  int           tx_status_packets [LANES];
  int           tx_init_packets [LANES];
  int           tx_packets_cut [LANES];
  longint       tx_status_last [LANES];    // cycle of the last STATUS of a READY lane, or -1
  longint       status_gap_max;
  longint       init_watch_from [LANES];   // INITs counted from this cycle, or -1
  longint       ready_sent [LANES][$];     // recent STATUS, DATA or ready INIT, by sending lane
  longint       far_ready_since [LANES];   // first sign of a READY far end since this lane left READY, or -1
  int           init_watch_count [LANES];
  longint       tx_cut_block [LANES];      // block that cut a DATA packet short, or -1
  longint       tx_packet_start [LANES];   // capture cycle of the DATA header in progress
  bit           tx_packet_new [LANES];     // the DATA packet in progress is a new one

  // sequence numbers on the line, by sending lane and slot
  int           seq_next [LANES][2];       // next new sequence number
  int           seq_sent [LANES][2];       // new packets since the last fresh start, up to 16
  int           seq_last [LANES][2];       // last sequence number sent, or -1
  bit           rewind_watch [LANES];      // every return to an older packet needs a cause
  bit           rewind_free [LANES][2];    // a NAK or a stay out of READY lets the next packet go back
  int           rewinds_seen [LANES];

  // acknowledgements that a lane owes in a STATUS, by receiving lane and slot
  bit           status_check;
  int           owed_value [LANES][2][$];
  longint       owed_due [LANES][2][$];
  longint       status_late_max;
  logic [39:0]  rs_gen;

  int           arm_kind [LANES];
  int           restart_probe [LANES];
  int           arm_slot [LANES];
  int           arm_fired [LANES];
  int           fixable_left [LANES];      // correctable codewords still to inject
  int           fixable_symbols [LANES];
  int           fixable_gap [LANES];
  int           bad_left [LANES];          // uncorrectable codewords still to inject
  int           bad_gap [LANES];
  longint       inject_next [LANES];
  logic [4:0]   ack_seen [LANES][2];       // latest ack total sent by a lane, by slot
  int           forge_state [LANES];
  int           forge_slot [LANES];
  int           forge_seq [LANES];
  longint       forge_block [LANES];
  logic [31:0]  forge_original [LANES];
  logic [31:0]  forge_header [LANES];
  int           slip_drop [LANES];         // words still to drop from a receiver's stream
  int           slip_insert [LANES];       // extra words still to deliver
  int           slip_shift [LANES];        // bits added to the receiver's offset once the words are done

  // measurement window
  bit           meas_on;
  longint       meas_cycles;
  longint       meas_tx_words [LANES];
  longint       meas_tx_busy [LANES];
  longint       meas_rx_words [LANES];
  longint       meas_rx_busy [LANES];
  longint       meas_frame_dwords [LANES];

  // TRANSPORT STATE
  bit           conn_sending [CONNS];      // the transport starts frames on this connection
  bit           conn_enabled [CONNS];      // as written to CONN_CFG
  int           conn_channel [CONNS];      // as applied
  int           conn_width [CONNS];
  int           conn_leader [CONNS];       // connection number at which this lane slot delivers
  int           conn_dest [CONNS];         // connection number at which frames sent here arrive
  bit           conn_unordered [CONNS];    // wide leader: order kept only within a member lane
  int           conn_credit [CONNS];
  int           conn_credit_max [CONNS];
  int           conn_fate [CONNS];
  bit           conn_open [CONNS];
  frame_t       conn_frame [CONNS];
  int           conn_beat [CONNS];
  int           conn_frames_left [CONNS];  // -1 for no limit
  int           conn_lengths [CONNS][$];
  int           conn_serial [CONNS];
  bit           conn_bad_next [CONNS];
  int           conn_long_pct;
  int           conn_max_length;
  int           frames_sent [CONNS];

  bit           ch_offer [CHANNELS];
  bit           ch_stray [CHANNELS];       // the offered beat has no frame
  int           stray_conn [CHANNELS];     // connection for a beat without sof, or -1
  int           ch_conn [CHANNELS];
  int           ch_valid_pct [CHANNELS];
  longint       ch_stalls [CHANNELS];

  // scoreboard and ingress
  frame_t       scoreboard [CONNS][$];     // by arriving connection number
  bit           rx_open [CONNS];
  frame_t       rx_frame [CONNS];
  int           rx_pos [CONNS];
  int           rx_channel [CONNS];        // ingress channel of an arriving connection number
  int           rx_channel_alt [CONNS];    // old channel also allowed while a change is applied, or -1
  int           rx_frame_channel [CONNS];  // channel of the open frame's sof
  longint       rx_beat_cycle [CONNS];     // cycle of the last beat taken
  int           rx_beat_channel [CONNS];
  longint       rx_eof_cycle [CONNS];
  int           frames_checked [CONNS];
  bit           credit_check;              // header credit totals follow the slots freed at ingress
  int           slots_freed [CONNS];       // by arriving connection, so by receiving lane and slot
  int           rx_last_channel [CONNS];   // channel of the last frame delivered, or -1
  int           credit_owed [CHANNELS][CONNS];   // credits spent on a channel and not yet back on it
  bit           credit_seen_now [CONNS];   // a credit came back at this clock edge

  // frames by the lane-slot that receives them, where a change moves them between numbers
  bit           label_check;
  int           slot_label [CONNS];        // number that delivers this lane-slot's frames
  int           slot_label_alt [CONNS];    // old number also allowed while a change is applied, or -1
  bit           slot_open [CONNS];
  logic [31:0]  slot_open_tag [CONNS];

  // changes of the table under traffic
  int           changes_applied;
  int           switches_seen;             // frames that came on another channel than the last one
  int           switches_close;            // of them, frames whose first beat came right after the last one left
  longint       switch_gap_min;
  longint       in_valid_since [CHANNELS];
  int           trigger_conn;              // egress frame offered as the last credit comes home, or -1
  int           trigger_channel;
  int           trigger_delay;             // cycles from that credit to the offer
  longint       trigger_home;              // cycle in which that credit came, or -1
  longint       trigger_cycle;
  int           trigger_fired;
  int           trigger_hits;              // first beats taken in the cycle right after that credit
  longint       ack_change_cycle [LANES];  // last change of a lane's ack totals, or -1
  int           credit_lag_min;
  int           credit_lag_max;

  // channel moves of a sending connection, frames counted from the move's request
  bit           move_open [CONNS];         // the change is not yet placed among the frames
  int           move_from [CONNS];
  int           move_to [CONNS];
  longint       move_start [CONNS];
  int           move_first [CONNS];        // serial of the first frame sent after the request
  int           move_split [CONNS];        // first frame that starts after the change, or -1
  int           move_slots [CONNS][$];     // credits spent by each frame
  longint       move_sof [CONNS][$];       // cycle in which each frame's first beat was taken
  longint       move_end [CONNS][$];       // cycle in which its last beat was taken, or -1
  longint       move_pause [CONNS][$];     // last cycle before its first beat with no egress port ready
  int           move_owed_before [CONNS];  // credits owed on the old channel at the request
  int           move_old_back [CONNS];
  int           move_new_back [CONNS];
  longint       move_old_last [CONNS];     // cycle of the last credit on the old channel, or -1
  longint       move_earliest [CONNS];     // first cycle in which the change could have been applied
  int           moved_from [CONNS];        // old channel of the last settled move, or -1
  longint       pause_last;                // last cycle with no egress port ready
  int           frames_cut;
  int           frames_dropped;
  int           in_ready_pct [CHANNELS];
  bit           in_hold_low [CHANNELS];
  bit           in_stalled [CHANNELS];
  logic [63:0]  held_data [CHANNELS];
  logic [8:0]   held_flags [CHANNELS];

  // reset tracking
  bit           in_core_reset;
  bit           core_was_up;             // a core reset has ended since power-up
  bit           reset_checks;
  int           reset_low_cycles;
  bit           outputs_checked;

  // counters read over AHB
  logic [31:0]  counter_base [LANES][6];
  logic [31:0]  counter_now [LANES][6];

  // FRAMES
  function automatic int next_length(int n);
    if (conn_lengths[n].size() > 0) return conn_lengths[n].pop_front();
    if (chance(conn_long_pct)) return conn_max_length;
    return rand_range(7, conn_max_length);
  endfunction

  function automatic void start_frame(int n);
    frame_t frame;
    int length;
    length = next_length(n);
    frame.tag = {4'(n), 28'(conn_serial[n])};
    conn_serial[n]++;
    frame.length = 32'(length);
    frame.bad_crc = conn_bad_next[n];
    conn_bad_next[n] = 1'b0;
    frame.crc = frame_crc(frame.tag, length) ^ (frame.bad_crc ? 32'h00010000 : 32'h0);
    frame.fate = 32'(FATE_MUST);
    frame.sent_cycle = '0;
    conn_frame[n] = frame;
    conn_open[n] = 1'b1;
    conn_beat[n] = 0;
  endfunction

  // LINE PARSING
  function automatic void kill_codeword(int l, longint block);
    longint base;
    int offsets [12] = '{22, 23, 24, 52, 53, 81, 172, 173, 203, 231, 232, 261};
    base = (block / 2) * 300;
    for (int i = 0; i < 12; i++) flip_bit(l, base + offsets[i]);
    arm_fired[l]++;
  endfunction

  // Flips a bit of lane l's transmitted stream on its way to the receiver
  function automatic void flip_bit(int l, longint position);
    longint word_index;
    int bit_index;
    wire_word_t entry;
    logic [39:0] flip;
    bit found;
    word_index = position / 40;
    bit_index = int'(position % 40);
    if (word_index >= tx_words[l]) begin
      if (word_index >= tx_words[l] + 1024) begin
        bench_error($sformatf("bench: injection on lane %0d is too far ahead", l));
        return;
      end
      flip = flip_ring[l][word_index % 1024];
      flip[bit_index] = ~flip[bit_index];
      flip_ring[l][word_index % 1024] = flip;
      return;
    end
    found = 1'b0;
    for (int i = wire_queue[l].size() - 1; i >= 0; i--) begin
      entry = wire_queue[l][i];
      if (entry.epoch == tx_epoch[l] && entry.index == 64'(word_index)) begin
        entry.word[bit_index] = ~entry.word[bit_index];
        wire_queue[l][i] = entry;
        found = 1'b1;
        break;
      end
    end
    if (!found) bench_error($sformatf("bench: lane %0d word %0d already delivered before its injection", l, word_index));
  endfunction

  // A credit total in a header of lane l against the slots that its receive buffer gave the transport
  function automatic void credit_total_seen(int l, int s, logic [4:0] total);
    logic [4:0] difference;
    int lag;
    if (!credit_check) return;
    difference = total - 5'(slots_freed[2 * l + s]);
    lag = int'($signed(difference));
    if (lag < credit_lag_min) credit_lag_min = lag;
    if (lag > credit_lag_max) credit_lag_max = lag;
    if (lag < -CREDIT_SLACK || lag > CREDIT_SLACK)
      bench_error($sformatf("lane %0d sent credit total %0d for slot %0d, but %0d slots were freed (modulo 32)",
                            l, total, s, slots_freed[2 * l + s] % 32));
  endfunction

  // Lane l sent a packet that shows it READY, which its far ends can hear after the line's delay
  function automatic void ready_seen(int l);
    while (ready_sent[l].size() > 0 && ready_sent[l][0] < cycle - 400) void'(ready_sent[l].pop_front());
    ready_sent[l].push_back(cycle);
    for (int m = 0; m < LANES; m++) if (lane_src[m] == l && far_ready_since[m] < 0) far_ready_since[m] = cycle;
  endfunction

  // Lane l sent an INIT with ready clear, so it has left READY and must hear from its far end again
  function automatic void unready_seen(int l);
    int f;
    f = lane_src[l];
    far_ready_since[l] = -1;
    for (int i = 0; i < ready_sent[f].size(); i++) begin
      if (ready_sent[f][i] >= cycle - INIT_OVERLAP) begin
        far_ready_since[l] = ready_sent[f][i];
        break;
      end
    end
  endfunction

  function automatic void status_seen(int l, logic [31:0] header, longint block);
    logic [4:0] credit [2];
    logic [4:0] ack [2];
    credit[0] = header[24:20];
    credit[1] = header[14:10];
    ack[0] = header[29:25];
    ack[1] = header[19:15];
    if (ack_seen[l][0] != ack[0] || ack_seen[l][1] != ack[1]) ack_change_cycle[l] = cycle;
    ack_seen[l][0] = ack[0];
    ack_seen[l][1] = ack[1];
    if (header[9]) rewind_free[lane_src[l]][0] = 1'b1;
    if (header[8]) rewind_free[lane_src[l]][1] = 1'b1;
    acks_reported(l, ack);
    tx_status_packets[l]++;
    ready_seen(l);
    credit_total_seen(l, 0, credit[0]);
    credit_total_seen(l, 1, credit[1]);
    if (tx_status_last[l] >= 0 && cycle - tx_status_last[l] > status_gap_max) status_gap_max = cycle - tx_status_last[l];
    tx_status_last[l] = lane_held[l] ? -1 : cycle;
    if (arm_kind[l] == ARM_NAK && (header[9] || header[8])) begin
      kill_codeword(l, block);
      arm_kind[l] = ARM_NONE;
    end
    if (arm_kind[l] == ARM_CREDIT && credit[arm_slot[l]] != tx_credit_seen[l][arm_slot[l]]) begin
      kill_codeword(l, block);
      arm_kind[l] = ARM_NONE;
    end
    tx_credit_seen[l][0] = credit[0];
    tx_credit_seen[l][1] = credit[1];
  endfunction

  // A new packet changes the receiving lane's ack total, which its next STATUS must carry
  function automatic void owe_ack(int r, int s, int value);
    owed_value[r][s].push_back(value);
    owed_due[r][s].push_back(cycle + WIRE_DELAY + STATUS_LATENCY);
  endfunction

  // A DATA packet of lane l started after an owed ack fell due must carry it in its spare dwords
  function automatic void owed_check(int l);
    for (int s = 0; s < 2; s++) begin
      if (owed_value[l][s].size() == 0) continue;
      if (owed_due[l][s][0] <= tx_packet_start[l]) begin
        bench_error($sformatf("lane %0d sent a DATA packet at cycle %0d without a STATUS for ack %0d of slot %0d, due since cycle %0d",
                              l, tx_packet_start[l], owed_value[l][s][0], s, owed_due[l][s][0]));
        owed_value[l][s].delete();
        owed_due[l][s].delete();
      end else if (tx_packet_start[l] - (owed_due[l][s][0] - STATUS_LATENCY) > status_late_max) begin
        status_late_max = tx_packet_start[l] - (owed_due[l][s][0] - STATUS_LATENCY);
      end
    end
  endfunction

  function automatic void data_packet_done(int l, longint block);
    logic [31:0] header;
    logic [31:0] spare;
    logic [31:0] words [20];
    int count;
    for (int i = 0; i < 20; i++) words[i] = tx_packet[l][i];
    header = words[0];
    count = int'(header[11:8]);
    if (header[7:0] != 8'h00)
      bench_error($sformatf("lane %0d sent a DATA header 0x%08h with reserved bits set", l, header));
    if (!header[12] && count != 15)
      bench_error($sformatf("lane %0d sent a DATA header 0x%08h with count %0d and no eof", l, header, count));
    if (words[17] != packet_crc(words, 17))
      bench_error($sformatf("lane %0d sent a DATA packet with a wrong packet CRC, header 0x%08h", l, header));
    for (int i = count + 1; i < 16; i++) begin
      if (words[1 + i] != 32'h0)
        bench_error($sformatf("lane %0d sent nonzero payload past count, header 0x%08h", l, header));
    end
    spare = words[18];
    if (spare[31:30] == 2'b10) status_seen(l, spare, block);
    owed_check(l);
    if (status_check && tx_packet_new[l]) owe_ack(lane_dst[l], int'(header[29]), (int'(header[28:24]) + 1) & 31);
    if (spare[31:30] == 2'b00) begin
      if (words[18] != 32'h0 || words[19] != 32'h0)
        bench_error($sformatf("lane %0d sent nonzero fill in a DATA packet's spare dwords", l));
    end else if (spare[31:30] == 2'b10) begin
      words[0] = spare;
      if (words[19] != packet_crc(words, 1))
        bench_error($sformatf("lane %0d sent a STATUS with a wrong CRC in a DATA packet", l));
      if (spare[4:0] != 5'h0)
        bench_error($sformatf("lane %0d sent a STATUS 0x%08h with reserved bits set", l, spare));
    end else begin
      bench_error($sformatf("lane %0d put a packet of type %0d in a DATA packet's spare dwords", l, spare[31:30]));
    end
  endfunction

  // New packets count up from 0 after a fresh start, and a resend goes back at most to the
  // oldest of the last 16.
  function automatic void sequence_seen(int l, int s, int seq);
    int behind;
    behind = (seq_next[l][s] - seq) & 31;
    tx_packet_new[l] = (behind == 0);
    if (behind == 0) begin
      seq_next[l][s] = (seq_next[l][s] + 1) & 31;
      if (seq_sent[l][s] < 16) seq_sent[l][s]++;
    end else if (behind > seq_sent[l][s]) begin
      bench_error($sformatf("lane %0d sent seq %0d on slot %0d, neither the next new one (%0d) nor one of the %0d sent before it",
                            l, seq, s, seq_next[l][s], seq_sent[l][s]));
    end
    if (seq_last[l][s] >= 0 && ((seq_last[l][s] + 1 - seq) & 31) != 0 && ((seq_last[l][s] + 1 - seq) & 31) <= 16) begin
      rewinds_seen[l]++;
      if (rewind_watch[l] && !rewind_free[l][s])
        bench_error($sformatf("lane %0d went back from seq %0d to %0d on slot %0d with no NAK and no stay out of READY",
                              l, seq_last[l][s], seq, s));
    end
    rewind_free[l][s] = 1'b0;
    seq_last[l][s] = seq;
  endfunction

  function automatic void sequence_restart(int l);
    for (int s = 0; s < 2; s++) begin
      seq_next[l][s] = 0;
      seq_sent[l][s] = 0;
      seq_last[l][s] = -1;
      rewind_free[l][s] = 1'b0;
      owed_value[l][s].delete();
      owed_due[l][s].delete();
    end
  endfunction

  // A STATUS of lane l reports ack totals for the far end's packets
  function automatic void acks_reported(int l, logic [4:0] ack [2]);
    for (int s = 0; s < 2; s++) begin
      while (owed_value[l][s].size() > 0 && ((int'(ack[s]) - owed_value[l][s][0]) & 31) < 16) begin
        void'(owed_value[l][s].pop_front());
        void'(owed_due[l][s].pop_front());
      end
    end
  endfunction

  function automatic void data_header_seen(int l, logic [31:0] header, longint block);
    tx_packet_start[l] = cycle;
    sequence_seen(l, int'(header[29]), int'(header[28:24]));
    tx_data_packets[l][header[29]]++;
    tx_credit_seen[l][header[29]] = header[18:14];
    if (ack_seen[l][header[29]] != header[23:19]) ack_change_cycle[l] = cycle;
    ack_seen[l][header[29]] = header[23:19];
    credit_total_seen(l, int'(header[29]), header[18:14]);
    if (far_ready_since[l] < 0 || cycle < far_ready_since[l] + WIRE_DELAY)
      bench_error($sformatf("lane %0d sent DATA before it could have heard that its far end is READY", l));
    ready_seen(l);
    if (arm_kind[l] == ARM_LAST_DATA && header[29] == 1'(arm_slot[l]) && header[12]) begin
      kill_codeword(l, block);
      arm_kind[l] = ARM_NONE;
    end
    if (arm_kind[l] == ARM_MID_DATA) begin
      kill_codeword(l, block + 2);
      arm_kind[l] = ARM_NONE;
    end
    if (restart_probe[l] != PROBE_OFF) kill_codeword(l, block);
    if (forge_state[l] == FORGE_ARMED && header[29] != 1'(forge_slot[l])) begin
      forge_original[l] = header;
      forge_header[l] = {2'b01, 1'(forge_slot[l]), 5'(forge_seq[l]), header[23:14], 2'b00, 4'hF, 8'h00};
      forge_block[l] = block;
      forge_state[l] = FORGE_PENDING;
    end
    if (restart_probe[l] == PROBE_ARMED) begin
      break_headers(lane_src[l], 16);
      restart_probe[l] = PROBE_BROKEN;
    end
  endfunction

  function automatic void line_block(int l, logic [149:0] bits);
    logic [127:0] payload;
    logic [31:0] dwords [4];
    logic [31:0] words [20];
    logic scrambled;
    bit control;
    bit busy;
    longint block;
    block = tx_blocks[l];
    tx_blocks[l]++;
    for (int i = 0; i < 128; i++) begin
      scrambled = bits[2 + i];
      payload[i] = scrambled ^ tx_scrambler[l][38] ^ tx_scrambler[l][57];
      tx_scrambler[l] = {tx_scrambler[l][56:0], scrambled};
    end
    for (int k = 0; k < 4; k++) dwords[k] = payload[32*k +: 32];
    control = bits[0] && !bits[1];
    busy = !(control && payload == 128'h0);
    tx_busy[l][block % 256] = busy;
    if (meas_on && busy) meas_tx_busy[l]++;
    if (bits[0] == bits[1]) begin
      bench_error($sformatf("lane %0d sent an invalid sync header at block %0d", l, block));
      return;
    end

    // data block continues a DATA packet
    if (tx_packet_left[l] > 0) begin
      if (!control) begin
        for (int k = 0; k < 4; k++) tx_packet[l][20 - 4*tx_packet_left[l] + k] = dwords[k];
        tx_packet_left[l]--;
        if (tx_packet_left[l] == 0) data_packet_done(l, block);
        return;
      end
      // A flush may purge the packet on the line, so a cut packet is checked at the next
      // packet, which must then be a fresh INIT.
      tx_cut_block[l] = block;
      tx_packet_left[l] = 0;
    end
    if (!control) begin
      bench_error($sformatf("lane %0d sent a data block outside a packet at block %0d", l, block));
      return;
    end

    // control block starts a packet or is idle
    if (tx_cut_block[l] >= 0 && dwords[0][31:30] != 2'b00) begin
      if (dwords[0][31:30] == 2'b11 && dwords[0][5]) tx_packets_cut[l]++;
      else bench_error($sformatf("lane %0d cut a DATA packet short at block %0d, and the next packet 0x%08h is no fresh INIT",
                                 l, tx_cut_block[l], dwords[0]));
      tx_cut_block[l] = -1;
    end
    case (dwords[0][31:30])
      2'b00: begin
        if (busy) bench_error($sformatf("lane %0d sent a control block with fill first and a nonzero payload", l));
      end
      2'b01: begin
        for (int k = 0; k < 4; k++) tx_packet[l][k] = dwords[k];
        tx_packet_left[l] = 4;
        data_header_seen(l, dwords[0], block);
      end
      default: begin
        words[0] = dwords[0];
        if (dwords[1] != packet_crc(words, 1))
          bench_error($sformatf("lane %0d sent a control packet 0x%08h with a wrong CRC", l, dwords[0]));
        if (dwords[2] != 32'h0 || dwords[3] != 32'h0)
          bench_error($sformatf("lane %0d sent a lone control packet without fill after it", l));
        if (dwords[0][4:0] != 5'h0)
          bench_error($sformatf("lane %0d sent a control header 0x%08h with reserved bits set", l, dwords[0]));
        if (dwords[0][31:30] == 2'b11) begin
          tx_init_packets[l]++;
          tx_status_last[l] = -1;
          if (dwords[0][5]) sequence_restart(l);
          if (!dwords[0][6]) begin
            rewind_free[l][0] = 1'b1;
            rewind_free[l][1] = 1'b1;
            if (restart_probe[l] == PROBE_BROKEN) begin
              restart_probe[l] = PROBE_OFF;
              if (seq_sent[l][0] >= 14 || seq_sent[l][1] >= 14)
                bench_error($sformatf("bench: lane %0d sent %0d and %0d packets before it left READY, too many to tell a restart",
                                      l, seq_sent[l][0], seq_sent[l][1]));
            end
          end
          if (init_watch_from[l] >= 0 && cycle >= init_watch_from[l]) init_watch_count[l]++;
          if (dwords[0][6]) ready_seen(l);
          else unready_seen(l);
          credit_total_seen(l, 0, dwords[0][24:20]);
          credit_total_seen(l, 1, dwords[0][14:10]);
          if (dwords[0][9:8] != 2'b00)
            bench_error($sformatf("lane %0d sent an INIT 0x%08h with a NAK bit", l, dwords[0]));
        end else begin
          status_seen(l, dwords[0], block);
        end
      end
    endcase
  endfunction

  function automatic void line_codeword(int l);
    logic [259:0] message;
    logic [39:0] parity;
    message = {tx_codeword[l][279:150], tx_codeword[l][129:0]};
    parity = {tx_codeword[l][299:280], tx_codeword[l][149:130]};
    if (parity != rs_parity(message, rs_gen))
      bench_error($sformatf("lane %0d sent codeword %0d with wrong parity", l, tx_blocks[l] / 2 - 1));
    if (forge_state[l] == FORGE_PENDING && forge_block[l] / 2 == tx_blocks[l] / 2 - 1) forge_codeword(l);
  endfunction

  // Rewrites the armed DATA header on its way to the receiver and gives the codeword parity
  // that matches, so that it decodes clean. The descrambler's taps reach back 39 bits at the
  // least, so a change to the first dword of a block's payload descrambles to itself and spoils
  // only the two dwords after it, which leaves the packet CRC wrong.
  function automatic void forge_codeword(int l);
    logic [299:0] codeword;
    logic [39:0] parity;
    logic [31:0] change;
    longint base;
    int start;
    codeword = tx_codeword[l];
    base = (forge_block[l] / 2) * 300;
    start = int'(forge_block[l] % 2) * 150 + 2;
    change = forge_header[l] ^ forge_original[l];
    for (int i = 0; i < 32; i++) begin
      if (change[i]) begin
        codeword[start + i] = ~codeword[start + i];
        flip_bit(l, base + start + i);
      end
    end
    parity = rs_parity({codeword[279:150], codeword[129:0]}, rs_gen) ^ {codeword[299:280], codeword[149:130]};
    for (int j = 0; j < 40; j++) if (parity[j]) flip_bit(l, base + ((j < 20) ? 130 + j : 260 + j));
    forge_state[l] = FORGE_DONE;
    note($sformatf("lane %0d DATA header 0x%08h rewritten to 0x%08h", l, forge_original[l], forge_header[l]));
  endfunction

  function automatic void capture_word(int l, logic [39:0] word);
    wire_word_t entry;
    longint index;
    index = tx_words[l];
    if ($isunknown(word)) bench_error($sformatf("lane %0d sent word %0d with unknown bits: %h", l, index, word));
    entry.word = word ^ flip_ring[l][index % 1024];
    flip_ring[l][index % 1024] = '0;
    entry.due = 64'(cycle + WIRE_DELAY);
    entry.index = 64'(index);
    entry.epoch = tx_epoch[l];
    wire_queue[l].push_back(entry);
    tx_words[l]++;
    if (meas_on) meas_tx_words[l]++;
    for (int i = 0; i < 40; i++) begin
      tx_codeword[l][tx_fill[l]] = word[i];
      tx_fill[l]++;
      if (tx_fill[l] == 150) line_block(l, tx_codeword[l][149:0]);
      if (tx_fill[l] == 300) begin
        line_block(l, tx_codeword[l][299:150]);
        line_codeword(l);
        tx_fill[l] = 0;
      end
    end
  endfunction

  function automatic void line_restart(int l);
    tx_words[l] = 0;
    tx_blocks[l] = 0;
    tx_fill[l] = 0;
    tx_scrambler[l] = '1;
    tx_packet_left[l] = 0;
    tx_cut_block[l] = -1;
    sequence_restart(l);
    tx_epoch[l]++;
    tx_credit_seen[l][0] = '0;
    tx_credit_seen[l][1] = '0;
    tx_status_last[l] = -1;
    far_ready_since[l] = -1;
    ready_sent[l].delete();
    for (int i = 0; i < 1024; i++) flip_ring[l][i] = '0;
  endfunction

  // Injects into a codeword that lies wholly ahead of the captured stream
  function automatic void inject(int l, int symbols, bit uncorrectable);
    longint base;
    int first;
    int second;
    base = ((tx_words[l] * 40) / 300 + 2) * 300;
    if (uncorrectable) begin
      for (int s = 0; s < 6; s++) begin
        flip_bit(l, base + 20 + 40 * s);
        flip_bit(l, base + 23 + 40 * s);
      end
    end else begin
      first = rand_range(0, 29);
      second = (first + rand_range(1, 29)) % 30;
      if (symbols == 0) symbols = rand_range(1, 2);
      flip_symbol(l, base, first);
      if (symbols > 1) flip_symbol(l, base, second);
    end
  endfunction

  // Adds a random nonzero error to symbol k of the codeword at stream bit base: message symbols
  // 0 to 25, then parity symbols 0 to 3
  function automatic void flip_symbol(int l, longint base, int k);
    longint position;
    logic [9:0] error;
    position = symbol_position(base, k);
    error = 10'(rand_range(1, 1023));
    for (int i = 0; i < 10; i++) if (error[i]) flip_bit(l, position + i);
  endfunction

  function automatic longint symbol_position(longint base, int k);
    if (k < 26) return (k < 13) ? base + 10 * k : base + 150 + 10 * (k - 13);
    return (k < 28) ? base + 130 + 10 * (k - 26) : base + 150 + 130 + 10 * (k - 28);
  endfunction

  // Three symbol errors whose S0 to S2 are those of one error at a fourth symbol p, while S3 is
  // not. The four symbols are drawn away from the sync headers (symbols 0 and 13), and the
  // errors are the null vector of the four points with p's term left out. A decoder that
  // trusts S0 to S2 alone corrects p and passes the codeword on as good.
  function automatic void inject_false_single(int l);
    logic [9:0] points [4];
    logic [9:0] values [4];
    int symbols [4];
    logic [9:0] three;
    logic [9:0] single;
    longint flips [$];
    longint base;
    int pick;
    bit used;
    for (int i = 0; i < 4; i++) begin
      do begin
        pick = rand_range(1, 29);
        used = (pick == 13);
        for (int m = 0; m < i; m++) if (symbols[m] == pick) used = 1'b1;
      end while (used);
      symbols[i] = pick;
      points[i] = gf_exp[29 - pick];
    end
    for (int i = 0; i < 4; i++) values[i] = null_weight(points, i);

    // syndromes of the three errors against those of one error at p
    single = values[3];
    for (int j = 0; j < 4; j++) begin
      three = power_sum(points, values, 3, j);
      if (j < 3 && three != single)
        bench_error($sformatf("bench: S%0d of the three errors on lane %0d is 0x%03h, not 0x%03h", j, l, three, single));
      if (j == 3 && three == single)
        bench_error($sformatf("bench: S3 of the three errors on lane %0d is that of one error", l));
      single = gf_times(single, points[3]);
    end

    // The flips go through one call of flip_bit, for the same reason as in kill_run
    base = ((tx_words[l] * 40) / 300 + 2) * 300;
    flips.delete();
    for (int i = 0; i < 3; i++) begin
      for (int b = 0; b < 10; b++) if (values[i][b]) flips.push_back(symbol_position(base, symbols[i]) + b);
    end
    foreach (flips[n]) flip_bit(l, flips[n]);
    note($sformatf("lane %0d: errors 0x%03h, 0x%03h, 0x%03h at symbols %0d, %0d, %0d look like 0x%03h at symbol %0d",
                   l, values[0], values[1], values[2], symbols[0], symbols[1], symbols[2], values[3], symbols[3]));
  endfunction

  // Makes count codewords in a row uncorrectable, from the second codeword ahead. It is written as
  // one flat loop because nested short loops are unrolled under a caller's loop over lanes, and the
  // compiled bench then grows fourfold.
  function automatic void kill_run(int l, int count);
    longint base;
    base = ((tx_words[l] * 40) / 300 + 2) * 300;
    for (int n = 0; n < 12 * count; n++) flip_bit(l, base + 300 * (n / 12) + 40 * ((n % 12) / 2) + 20 + 3 * (n % 2));
  endfunction

  // Makes the sync headers of count blocks invalid, from the second block ahead
  function automatic void break_headers(int l, int count);
    longint block;
    block = (tx_words[l] * 40) / 150 + 2;
    for (int b = 0; b < count; b++) flip_bit(l, (block + b) * 150);
  endfunction

  // SERDES MODEL
  function automatic void serdes_step();
    wire_word_t entry;
    int s;
    longint block;
    longint last_bit;
    bit strobe;
    logic [39:0] junk;

    // resume after a core reset
    if (!serdes_on && serdes_resume != 0 && cycle >= serdes_resume) begin
      serdes_on = 1'b1;
      serdes_resume = 0;
      serdes_time = 0;
      for (int l = 0; l < LANES; l++) begin
        line_restart(l);
        tx_live[l] = 1'b1;
      end
    end

    // word taken at the end of the cycle after its strobe
    for (int l = 0; l < LANES; l++) begin
      if (tx_take[l] && tx_live[l]) capture_word(l, sd_tx_data[40*l +: 40]);
      tx_take[l] = (sd_tx_strobe[l] === 1'b1);
    end
    for (int l = 0; l < LANES; l++) begin
      strobe = serdes_on && pattern_bits[lane_pattern[l]][(serdes_time + lane_phase[l]) % pattern_length[lane_pattern[l]]];
      sd_tx_strobe[l] <= strobe;
    end
    if (serdes_on) serdes_time++;

    // scheduled errors
    for (int l = 0; l < LANES; l++) begin
      if (serdes_on && cycle >= inject_next[l] && (fixable_left[l] > 0 || bad_left[l] > 0)) begin
        if (fixable_left[l] > 0) begin
          inject(l, fixable_symbols[l], 1'b0);
          fixable_left[l]--;
          inject_next[l] = cycle + fixable_gap[l];
        end else begin
          inject(l, 0, 1'b1);
          bad_left[l]--;
          inject_next[l] = cycle + bad_gap[l];
        end
      end
    end

    // delivery to the receivers
    for (int m = 0; m < LANES; m++) begin
      s = lane_src[m];

      // Slip: a word that enters the window unseen drops 40 bits, and an extra word goes in the
      // middle of a gap, away from the strobes of due words.
      if (slip_drop[m] > 0 && wire_queue[s].size() > 0 && wire_queue[s][0].due <= 64'(cycle)) begin
        entry = wire_queue[s].pop_front();
        rx_window[m] = {entry.word, rx_window[m][239:40]};
        sd_rx_strobe[m] <= 1'b0;
        slip_drop[m]--;
        if (slip_drop[m] == 0) rx_shift[m] += slip_shift[m];
        continue;
      end
      if (slip_insert[m] > 0 && sd_rx_strobe[m] !== 1'b1
          && (wire_queue[s].size() == 0 || wire_queue[s][0].due > 64'(cycle + 1))) begin
        junk = {8'(rand32()), rand32()};
        rx_window[m] = {junk, rx_window[m][239:40]};
        sd_rx_data[40*m +: 40] <= rx_window[m][200 - rx_shift[m] +: 40];
        sd_rx_strobe[m] <= 1'b1;
        slip_insert[m]--;
        if (slip_insert[m] == 0) rx_shift[m] += slip_shift[m];
        continue;
      end
      if (wire_queue[s].size() > 0 && wire_queue[s][0].due <= 64'(cycle)) begin
        entry = wire_queue[s].pop_front();
        rx_window[m] = {entry.word, rx_window[m][239:40]};
        sd_rx_data[40*m +: 40] <= rx_window[m][200 - rx_shift[m] +: 40];
        sd_rx_strobe[m] <= 1'b1;
        if (meas_on && entry.epoch == tx_epoch[s]) begin
          meas_rx_words[m]++;
          last_bit = 40 * longint'(entry.index) + 39;
          if (last_bit >= 149) begin
            block = (last_bit - 149) / 150;
            if (block * 150 + 149 >= 40 * longint'(entry.index) && tx_busy[s][block % 256]) meas_rx_busy[m]++;
          end
        end
      end else begin
        sd_rx_strobe[m] <= 1'b0;
      end
    end
  endfunction

  // EGRESS MODEL
  function automatic void credit_returned(int c, int n);
    credit_seen_now[n] = 1'b1;
    if (move_open[n]) begin
      move_credit(c, n);
      return;
    end
    if (credit_owed[c][n] == 0 && c == moved_from[n]) begin
      bench_error($sformatf("credit for connection %0d came on channel %0d after its move to channel %0d, and every frame started before the move has its credits back (%0d owed on channel %0d)",
                            n, c, conn_channel[n], credit_owed[conn_channel[n]][n], conn_channel[n]));
      return;
    end
    if (credit_owed[c][n] == 0) begin
      bench_error($sformatf("credit for connection %0d came on channel %0d, which owes it none (%0d owed on channel %0d)",
                            n, c, credit_owed[conn_channel[n]][n], conn_channel[n]));
      return;
    end
    credit_owed[c][n]--;
    if (conn_channel[n] != c) begin
      bench_error($sformatf("credit for connection %0d came on channel %0d, but it uses channel %0d", n, c, conn_channel[n]));
      return;
    end
    conn_credit[n]++;
    if (conn_credit[n] > conn_credit_max[n])
      bench_error($sformatf("connection %0d got more credits back than it spent (%0d held, %0d at most)",
                            n, conn_credit[n], conn_credit_max[n]));
  endfunction

  function automatic void beat_taken(int c);
    int n;
    int beats;
    int last;
    frame_t frame;
    if (ch_stray[c]) begin
      ch_stray[c] = 1'b0;
      ch_offer[c] = 1'b0;
      return;
    end
    n = ch_conn[c];
    frame = conn_frame[n];
    beats = (int'(frame.length) + 1) / 2;
    if (conn_beat[n] == 0 && move_open[n]) begin
      move_slots[n].push_back(0);
      move_sof[n].push_back(cycle);
      move_end[n].push_back(-1);
      move_pause[n].push_back(pause_last);
    end
    last = move_slots[n].size() - 1;
    if (conn_beat[n] % 8 == 0) begin
      conn_credit[n]--;
      if (move_open[n]) move_slots[n][last] = move_slots[n][last] + 1;
      else credit_owed[c][n]++;
      if (conn_credit[n] < 0) bench_error($sformatf("bench: connection %0d sent without credit", n));
    end
    if (conn_beat[n] == 0 && n == trigger_conn && cycle == trigger_cycle + 1) trigger_hits++;
    if (conn_beat[n] == 0) begin
      frame.fate = 32'(conn_fate[n]);
      frame.sent_cycle = 64'(cycle);
      conn_frame[n] = frame;
      if (conn_fate[n] != FATE_NEVER) scoreboard[conn_dest[n]].push_back(frame);
      frames_sent[n]++;
    end
    conn_beat[n]++;
    if (conn_beat[n] == beats) begin
      if (move_open[n]) move_end[n][last] = cycle;
      conn_open[n] = 1'b0;
      if (conn_frames_left[n] > 0) conn_frames_left[n]--;
    end
    ch_offer[c] = 1'b0;
  endfunction

  function automatic bit can_offer(int n);
    if (conn_open[n]) return (conn_beat[n] % 8 != 0) || (conn_credit[n] > 0);
    return conn_sending[n] && conn_frames_left[n] != 0 && conn_credit[n] > 0;
  endfunction

  function automatic void pick_beat(int c);
    int candidates [$];
    int n;
    if (stray_conn[c] >= 0 && !conn_open[stray_conn[c]]) begin
      ch_offer[c] = 1'b1;
      ch_stray[c] = 1'b1;
      ch_conn[c] = stray_conn[c];
      stray_conn[c] = -1;
      return;
    end
    if (!chance(ch_valid_pct[c])) return;
    for (int k = 0; k < CONNS; k++) begin
      if (conn_channel[k] == c && can_offer(k)) candidates.push_back(k);
    end
    if (candidates.size() == 0) return;
    n = candidates[rand32() % candidates.size()];
    if (!conn_open[n]) start_frame(n);
    ch_offer[c] = 1'b1;
    ch_conn[c] = n;
  endfunction

  function automatic void drive_channel(int c);
    int n;
    int beats;
    frame_t frame;
    logic [31:0] low;
    logic [31:0] high;
    if (ch_offer[c] && ch_stray[c]) begin
      eg_valid[c] <= 1'b1;
      eg_conn[c] <= 4'(ch_conn[c]);
      eg_data[c] <= {rand32(), rand32()};
      eg_sof[c] <= 1'b0;
      eg_eof[c] <= 1'b0;
      eg_half[c] <= 1'b0;
    end else if (ch_offer[c]) begin
      n = ch_conn[c];
      frame = conn_frame[n];
      beats = (int'(frame.length) + 1) / 2;
      low = frame_dword(frame, 2 * conn_beat[n]);
      high = (2 * conn_beat[n] + 1 < int'(frame.length)) ? frame_dword(frame, 2 * conn_beat[n] + 1) : rand32();
      eg_valid[c] <= 1'b1;
      eg_conn[c] <= 4'(n);
      eg_data[c] <= {high, low};
      eg_sof[c] <= (conn_beat[n] == 0);
      eg_eof[c] <= (conn_beat[n] == beats - 1);
      eg_half[c] <= (conn_beat[n] == beats - 1) && frame.length[0];
    end else begin
      eg_valid[c] <= 1'b0;
      eg_conn[c] <= 4'(rand32());
      eg_data[c] <= {rand32(), rand32()};
      eg_sof[c] <= 1'(rand32());
      eg_eof[c] <= 1'(rand32());
      eg_half[c] <= 1'(rand32());
    end
  endfunction

  function automatic void egress_step();
    for (int n = 0; n < CONNS; n++) credit_seen_now[n] = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < CONNS; n++) begin
        if (eg_credit[c][n] === 1'b1) begin
          // The transport drops credits while the core is in reset, before the reset has reached every port too
          if (reset_checks) bench_error($sformatf("credit pulse for connection %0d on channel %0d in core reset", n, c));
          else if (!in_core_reset) credit_returned(c, n);
        end
      end
    end
    if (!in_core_reset && eg_ready === 4'b0000) pause_last = cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      if (in_core_reset) begin
        if (reset_checks && eg_ready[c] !== 1'b0) bench_error($sformatf("egress channel %0d ready in core reset", c));
        eg_valid[c] <= 1'b0;
        continue;
      end
      if (ch_offer[c]) begin
        if (eg_ready[c] === 1'b1) beat_taken(c);
        else ch_stalls[c]++;
      end
      if (trigger_channel == c && trigger_conn >= 0 && trigger_cycle < 0) trigger_step(c);
      if (!ch_offer[c]) pick_beat(c);
      drive_channel(c);
    end
  endfunction

  // A first beat goes out in the cycle after the last credit of the connection comes home with
  // no frame open, which is the first cycle in which a waiting change could be applied, or
  // trigger_delay cycles later. A beat of another connection that waits on the channel delays it.
  function automatic void trigger_step(int c);
    int n;
    n = trigger_conn;
    if (trigger_home < 0 && credit_seen_now[n] && !conn_open[n] && conn_credit[n] == conn_credit_max[n]) trigger_home = cycle;
    if (trigger_home < 0 || ch_offer[c] || cycle < trigger_home + trigger_delay) return;
    start_frame(n);
    ch_offer[c] = 1'b1;
    ch_conn[c] = n;
    note($sformatf("connection %0d frame 0x%08h offered on channel %0d, %0d cycles after its last credit",
                   n, conn_frame[n].tag, c, cycle - trigger_home));
    trigger_cycle = cycle;
    trigger_home = -1;
    trigger_fired++;
  endfunction

  // Offers a first beat at once, between clock edges
  function automatic void offer_beat_now(int c);
    int n;
    n = -1;
    for (int k = 0; k < CONNS; k++) begin
      if (n < 0 && conn_channel[k] == c && conn_sending[k]) n = k;
    end
    if (n < 0) begin
      bench_error($sformatf("bench: no connection to send on channel %0d", c));
      return;
    end
    start_frame(n);
    ch_offer[c] = 1'b1;
    ch_conn[c] = n;
    eg_valid[c] = 1'b1;
    eg_conn[c] = 4'(n);
    eg_data[c] = {frame_dword(conn_frame[n], 1), frame_dword(conn_frame[n], 0)};
    eg_sof[c] = 1'b1;
    eg_eof[c] = 1'b0;
    eg_half[c] = 1'b0;
  endfunction

  // CHANNEL MOVES UNDER TRAFFIC
  // A change is applied while the connection is idle, in a cycle in which no port takes a beat.
  // Frames before it were discarded and had every credit back on the old channel before it, and
  // frames after it are delivered with their credits on the new one. Which frame came first after
  // it is learnt from the first frame delivered or the first credit on the new channel.
  function automatic void move_begin(int n, int target);
    move_from[n] = conn_channel[n];
    move_to[n] = target;
    move_start[n] = cycle;
    move_first[n] = conn_serial[n];
    move_split[n] = -1;
    move_slots[n].delete();
    move_sof[n].delete();
    move_end[n].delete();
    move_pause[n].delete();
    move_owed_before[n] = credit_owed[move_from[n]][n];
    for (int c = 0; c < CHANNELS; c++) begin
      if (c != move_from[n] && credit_owed[c][n] != 0)
        bench_error($sformatf("bench: connection %0d owes %0d credits on channel %0d at its move", n, credit_owed[c][n], c));
    end
    credit_owed[move_from[n]][n] = 0;
    move_old_back[n] = 0;
    move_new_back[n] = 0;
    move_old_last[n] = -1;
    move_earliest[n] = -1;
    move_open[n] = 1'b1;
    conn_fate[n] = FATE_MAY;
    conn_channel[n] = target;
    rx_channel_alt[n] = move_from[n];
    rx_channel[n] = target;
  endfunction

  // Credits owed on the old channel if frame k is the first after the change
  function automatic int move_owed_old(int n, int k);
    int owed;
    owed = move_owed_before[n];
    for (int i = 0; i < k; i++) owed += move_slots[n][i];
    return owed;
  endfunction

  function automatic int move_spent_after(int n, int k);
    int spent;
    spent = 0;
    for (int i = k; i < move_slots[n].size(); i++) spent += move_slots[n][i];
    return spent;
  endfunction

  function automatic logic [31:0] move_tag(int n, int k);
    return {4'(n), 28'(move_first[n] + k)};
  endfunction

  // Frames ahead of frame k were discarded, and it and every later one must arrive
  function automatic void move_split_at(int n, int k);
    frame_t frame;
    int dest;
    int index;
    move_split[n] = k;
    conn_fate[n] = FATE_MUST;
    note($sformatf("connection %0d frame 0x%08h, taken at cycle %0d, is the first after its move to channel %0d",
                   n, move_tag(n, k), move_sof[n][k], move_to[n]));
    dest = conn_dest[n];
    for (int i = scoreboard[dest].size() - 1; i >= 0; i--) begin
      frame = scoreboard[dest][i];
      index = int'(frame.tag[27:0]) - move_first[n];
      if (int'(frame.tag[31:28]) != n || index < 0) continue;
      if (index < k) begin
        scoreboard[dest].delete(i);
      end else begin
        frame.fate = 32'(FATE_MUST);
        scoreboard[dest][i] = frame;
      end
    end
    if (rx_open[dest] && int'(rx_frame[dest].tag[31:28]) == n && int'(rx_frame[dest].tag[27:0]) >= move_first[n] + k) begin
      frame = rx_frame[dest];
      frame.fate = 32'(FATE_MUST);
      rx_frame[dest] = frame;
    end
  endfunction

  // Every credit of the frames ahead of the change is home, so the rest is owed on the new channel
  function automatic void move_close(int n);
    int k;
    k = move_split[n];
    move_earliest[n] = move_start[n];
    if (move_old_last[n] > move_earliest[n]) move_earliest[n] = move_old_last[n];
    if (k > 0 && move_end[n][k - 1] + 1 > move_earliest[n]) move_earliest[n] = move_end[n][k - 1] + 1;
    credit_owed[move_to[n]][n] = move_spent_after(n, k) - move_new_back[n];
    moved_from[n] = move_from[n];
    move_open[n] = 1'b0;
  endfunction

  function automatic void move_credit(int c, int n);
    int k;
    k = move_split[n];
    if (c == move_from[n]) begin
      if (k >= 0 && move_old_back[n] >= move_owed_old(n, k)) begin
        bench_error($sformatf("credit for connection %0d came on channel %0d, but frame 0x%08h and every later one started after its move to channel %0d (%0d credits back on channel %0d, %0d owed there)",
                              n, c, move_tag(n, k), move_to[n], move_old_back[n] + 1, c, move_owed_old(n, k)));
        return;
      end
      if (move_old_back[n] >= move_owed_old(n, move_slots[n].size())) begin
        bench_error($sformatf("credit for connection %0d came on channel %0d, which has all its credits back (%0d)",
                              n, c, move_old_back[n]));
        return;
      end
      move_old_back[n]++;
      move_old_last[n] = cycle;
    end else if (c == move_to[n]) begin
      if (k < 0) begin
        for (int i = 0; i < move_slots[n].size() && k < 0; i++) begin
          if (move_owed_old(n, i) == move_old_back[n]) k = i;
        end
        if (k < 0) begin
          bench_error($sformatf("credit for connection %0d came on channel %0d while frames started before its move still owe credits on channel %0d (%0d back)",
                                n, c, move_from[n], move_old_back[n]));
          return;
        end
        move_split_at(n, k);
      end else if (move_old_back[n] < move_owed_old(n, k)) begin
        bench_error($sformatf("credit for connection %0d came on channel %0d before frames started ahead of frame 0x%08h had their credits back on channel %0d (%0d of %0d)",
                              n, c, move_tag(n, k), move_from[n], move_old_back[n], move_owed_old(n, k)));
        return;
      end
      move_new_back[n]++;
      if (move_new_back[n] > move_spent_after(n, k)) begin
        bench_error($sformatf("connection %0d got %0d credits on channel %0d, more than the %0d spent by frames from 0x%08h on",
                              n, move_new_back[n], c, move_spent_after(n, k), move_tag(n, k)));
        return;
      end
    end else begin
      bench_error($sformatf("credit for connection %0d came on channel %0d while it moves from channel %0d to %0d",
                            n, c, move_from[n], move_to[n]));
      return;
    end
    conn_credit[n]++;
    if (conn_credit[n] > conn_credit_max[n])
      bench_error($sformatf("connection %0d got more credits back than it spent (%0d held, %0d at most)",
                            n, conn_credit[n], conn_credit_max[n]));
    if (move_split[n] >= 0 && move_old_back[n] == move_owed_old(n, move_split[n])) move_close(n);
  endfunction

  // The first frame delivered since the request is the first after the change
  function automatic void move_delivered(logic [31:0] tag);
    int n;
    int k;
    n = int'(tag[31:28]);
    k = int'(tag[27:0]) - move_first[n];
    if (!move_open[n] || move_split[n] >= 0 || k < 0) return;
    if (move_old_back[n] > move_owed_old(n, k))
      bench_error($sformatf("connection %0d delivered frame 0x%08h, which started after its move to channel %0d, but %0d credits came back on channel %0d, where frames started before it owed %0d",
                            n, tag, move_to[n], move_old_back[n], move_from[n], move_owed_old(n, k)));
    move_split_at(n, k);
    if (move_old_back[n] == move_owed_old(n, k)) move_close(n);
  endfunction

  // The change needs a cycle with no egress port ready after the credits and frames ahead of it
  function automatic void move_check_pause(int n);
    int k;
    k = move_split[n];
    if (move_sof[n][k] <= move_earliest[n])
      bench_error($sformatf("connection %0d frame 0x%08h started on channel %0d after its move at cycle %0d, before the frames ahead of it had ended and had their credits back on channel %0d (cycle %0d)",
                            n, move_tag(n, k), move_to[n], move_sof[n][k], move_from[n], move_earliest[n]));
    else if (move_pause[n][k] < move_earliest[n])
      bench_error($sformatf("connection %0d frame 0x%08h started on channel %0d after its move, but no egress port was held not ready in cycles %0d to %0d",
                            n, move_tag(n, k), move_to[n], move_earliest[n], move_sof[n][k] - 1));
  endfunction

  // INGRESS MODEL
  // Lane-slot that receives the frames of a sending connection
  function automatic int tag_slot(logic [31:0] tag);
    return 2 * lane_dst[int'(tag[31:28]) / 2] + int'(tag[28]);
  endfunction

  function automatic bit find_frame(int n, logic [31:0] tag, output frame_t frame);
    frame_t head;
    if (label_check) n = tag_slot(tag);
    if (conn_unordered[n] && !label_check) begin
      for (int i = 0; i < scoreboard[n].size(); i++) begin
        if (scoreboard[n][i].tag == tag) begin
          frame = scoreboard[n][i];
          scoreboard[n].delete(i);
          return 1'b1;
        end
      end
      bench_error($sformatf("connection %0d delivered frame 0x%08h, which is not expected", n, tag));
      return 1'b0;
    end
    while (scoreboard[n].size() > 0) begin
      head = scoreboard[n][0];
      if (head.tag == tag) begin
        frame = scoreboard[n].pop_front();
        return 1'b1;
      end
      if (head.fate != 32'(FATE_MAY)) begin
        bench_error($sformatf("connection %0d delivered frame 0x%08h, but frame 0x%08h (%0d dwords, sent at cycle %0d) is due first",
                              n, tag, head.tag, head.length, head.sent_cycle));
        return 1'b0;
      end
      void'(scoreboard[n].pop_front());
      frames_dropped++;
    end
    bench_error($sformatf("connection %0d delivered frame 0x%08h, but no frame is due", n, tag));
    return 1'b0;
  endfunction

  // A frame of lane-slot k comes under the number that the table gives it, and starts only
  // after the lane-slot's last frame has ended, whichever number that one came under.
  function automatic bit slot_frame_start(int n, int c, logic [31:0] tag);
    int k;
    k = tag_slot(tag);
    if (n != slot_label[k] && n != slot_label_alt[k]) begin
      bench_error($sformatf("frame 0x%08h of lane-slot %0d came as connection %0d on channel %0d, expected connection %0d",
                            tag, k, n, c, slot_label[k]));
      return 1'b0;
    end
    if (slot_open[k]) begin
      bench_error($sformatf("frame 0x%08h of lane-slot %0d started as connection %0d on channel %0d inside frame 0x%08h",
                            tag, k, n, c, slot_open_tag[k]));
      return 1'b0;
    end
    if (n == slot_label[k] && slot_label_alt[k] >= 0) begin
      slot_label_alt[k] = -1;
      changes_applied++;
    end
    slot_open[k] = 1'b1;
    slot_open_tag[k] = tag;
    return 1'b1;
  endfunction

  function automatic void ingress_beat(int c);
    int n;
    int dwords;
    int length;
    frame_t frame;
    logic [31:0] expected;
    logic [31:0] got;
    bit cut;
    n = int'(in_conn[c]);
    if (n >= CONNS) begin
      bench_error($sformatf("ingress channel %0d delivered connection number %0d", c, n));
      return;
    end
    if (rx_channel[n] != c && rx_channel_alt[n] != c)
      bench_error($sformatf("connection %0d delivered on ingress channel %0d instead of %0d", n, c, rx_channel[n]));
    if (rx_beat_cycle[n] == cycle && rx_beat_channel[n] != c)
      bench_error($sformatf("connection %0d delivered beats on ingress channels %0d and %0d in one cycle", n, rx_beat_channel[n], c));
    rx_beat_cycle[n] = cycle;
    rx_beat_channel[n] = c;
    if (in_eof[c]) rx_eof_cycle[n] = cycle;
    if (!in_eof[c] && (in_half[c] || in_err[c]))
      bench_error($sformatf("connection %0d delivered half or err without eof", n));
    if (in_sof[c]) begin
      if (rx_open[n]) begin
        bench_error($sformatf("connection %0d started a frame inside frame 0x%08h", n, rx_frame[n].tag));
        return;
      end
      if (label_check && !slot_frame_start(n, c, in_data[c][31:0])) return;
      if (!find_frame(n, in_data[c][31:0], frame)) return;
      rx_open[n] = 1'b1;
      rx_frame[n] = frame;
      move_delivered(frame.tag);
      rx_pos[n] = 0;
      rx_frame_channel[n] = c;
      if (c == rx_channel[n] && rx_channel_alt[n] >= 0) begin
        rx_channel_alt[n] = -1;
        changes_applied++;
      end
      if (rx_last_channel[n] >= 0 && rx_last_channel[n] != c) begin
        switches_seen++;
        if (in_valid_since[c] - rx_eof_cycle[n] <= 10) switches_close++;
        if (switch_gap_min < 0 || in_valid_since[c] - rx_eof_cycle[n] < switch_gap_min) switch_gap_min = in_valid_since[c] - rx_eof_cycle[n];
      end
      rx_last_channel[n] = c;
    end else if (!rx_open[n]) begin
      bench_error($sformatf("connection %0d delivered a beat on ingress channel %0d outside a frame", n, c));
      return;
    end else if (rx_frame_channel[n] != c) begin
      bench_error($sformatf("connection %0d frame 0x%08h started on ingress channel %0d, and its dword %0d came on channel %0d",
                            n, rx_frame[n].tag, rx_frame_channel[n], rx_pos[n], c));
      rx_open[n] = 1'b0;
      return;
    end
    frame = rx_frame[n];
    length = int'(frame.length);
    dwords = in_half[c] ? 1 : 2;

    // Frame cut short by a flush. Its extra beat may fall where the last dword was due, and is
    // then told from a true last beat by its err or its data.
    cut = frame.fate == 32'(FATE_MAY) && in_eof[c] && in_err[c] && in_half[c] && in_data[c][31:0] == 32'h0
          && rx_pos[n] < length && (rx_pos[n] + 1 != length || !frame.bad_crc || frame.crc != 32'h0);
    if (cut) begin
      rx_open[n] = 1'b0;
      slot_open[tag_slot(frame.tag)] = 1'b0;
      frames_cut++;
      return;
    end
    if (in_eof[c] && rx_pos[n] + dwords != length) begin
      bench_error($sformatf("connection %0d ended frame 0x%08h after %0d of %0d dwords (err %0b half %0b)",
                            n, frame.tag, rx_pos[n] + dwords, length, in_err[c], in_half[c]));
      rx_open[n] = 1'b0;
      return;
    end

    for (int i = 0; i < dwords; i++) begin
      expected = frame_dword(frame, rx_pos[n] + i);
      got = in_data[c][32*i +: 32];
      if (rx_pos[n] + i >= length) begin
        bench_error($sformatf("connection %0d frame 0x%08h runs past its %0d dwords", n, frame.tag, length));
        rx_open[n] = 1'b0;
        return;
      end
      if (got !== expected) begin
        bench_error($sformatf("connection %0d frame 0x%08h dword %0d is 0x%08h, expected 0x%08h",
                              n, frame.tag, rx_pos[n] + i, got, expected));
        rx_open[n] = 1'b0;
        return;
      end
    end
    rx_pos[n] += dwords;
    if (rx_pos[n] % 16 == 0 || in_eof[c]) slots_freed[n]++;
    if (meas_on) meas_frame_dwords[n / 2] += dwords;
    if (in_eof[c]) begin
      slot_open[tag_slot(frame.tag)] = 1'b0;
      if (in_err[c] !== frame.bad_crc)
        bench_error($sformatf("connection %0d frame 0x%08h ended with err %0b, expected %0b", n, frame.tag, in_err[c], frame.bad_crc));
      rx_open[n] = 1'b0;
      frames_checked[n]++;
    end
  endfunction

  function automatic void ingress_step();
    logic [8:0] flags;
    for (int c = 0; c < CHANNELS; c++) begin
      flags = {in_conn[c], in_sof[c], in_eof[c], in_half[c], in_err[c], in_valid[c]};
      if (in_core_reset) begin
        if (reset_checks && in_valid[c] !== 1'b0) bench_error($sformatf("ingress channel %0d valid in core reset", c));
        // Beats taken before the reset reaches the port are real, except at power-up
        if (!reset_checks && core_was_up && in_valid[c] === 1'b1 && in_ready[c] === 1'b1) ingress_beat(c);
        in_stalled[c] = 1'b0;
      end else begin
        if (in_stalled[c] && (flags !== held_flags[c] || in_data[c] !== held_data[c]))
          bench_error($sformatf("ingress channel %0d changed a beat that was not taken", c));
        if (in_valid[c] === 1'b1 && !in_stalled[c]) in_valid_since[c] = cycle;
        if (in_valid[c] === 1'b1 && in_ready[c] === 1'b1) ingress_beat(c);
        in_stalled[c] = (in_valid[c] === 1'b1) && (in_ready[c] !== 1'b1);
      end
      held_flags[c] = flags;
      held_data[c] = in_data[c];
      in_ready[c] <= !in_hold_low[c] && chance(in_ready_pct[c]);
    end
  endfunction

  // CORE RESET TRACKING
  function automatic void reset_watch();
    if (core_rst_n !== 1'b1) begin
      reset_low_cycles++;
      in_core_reset = 1'b1;
      if (reset_low_cycles == 1) begin
        serdes_on = 1'b0;
        serdes_resume = 0;
        meas_on = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          tx_take[l] = 1'b0;
          tx_live[l] = 1'b0;
          tx_status_last[l] = -1;
        end
        for (int c = 0; c < CHANNELS; c++) begin
          ch_offer[c] = 1'b0;
          ch_stray[c] = 1'b0;
        end
        for (int n = 0; n < CONNS; n++) begin
          conn_open[n] = 1'b0;
          conn_credit[n] = 0;
          for (int c = 0; c < CHANNELS; c++) credit_owed[c][n] = 0;
        end
      end
      if (reset_low_cycles == RESET_GRACE) begin
        reset_checks = 1'b1;
        for (int n = 0; n < CONNS; n++) begin
          scoreboard[n].delete();
          rx_open[n] = 1'b0;
        end
      end
    end else if (in_core_reset) begin
      in_core_reset = 1'b0;
      core_was_up = 1'b1;
      reset_checks = 1'b0;
      reset_low_cycles = 0;
      serdes_resume = cycle + SERDES_START;
      for (int n = 0; n < CONNS; n++) conn_credit[n] = conn_credit_max[n];
      for (int c = 0; c < CHANNELS; c++) begin
        if (eg_ready[c] !== 1'b0) bench_error($sformatf("egress channel %0d ready in the first cycle after core reset", c));
      end
    end
  endfunction

  // MAIN CLOCK PROCESS
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (bench_live) begin
      reset_watch();
      serdes_step();
      egress_step();
      ingress_step();
      if (meas_on) meas_cycles++;
      for (int l = 0; l < LANES; l++) begin
        if (tx_status_last[l] >= 0 && cycle - tx_status_last[l] > STATUS_GAP) begin
          bench_error($sformatf("lane %0d sent no STATUS for %0d cycles while READY", l, STATUS_GAP));
          tx_status_last[l] = -1;
        end
      end
      if (outputs_checked && !in_core_reset && fab_rst_n === 1'b1) begin
        if ($isunknown({eg_ready, eg_credit, in_valid, ahb_hreadyout, ahb_hresp, ahb_irq}))
          bench_error("a control output is unknown after reset");
      end
      if (cycle >= watchdog_cycles && errors == 0) bench_error($sformatf("watchdog: the run did not end by cycle %0d", watchdog_cycles));
    end
    if (run_done || (errors > 0 && cycle >= fail_cycle)) finish_run();
  end

  // AHB-LITE MASTER
  int ahb_last_waits;

  // Address phase. Callers drive it a little after a fab_clk edge, because initial blocks
  // have no race-free non-blocking assignment in every simulator.
  task automatic ahb_address(bit write, logic [11:0] address, logic [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_data(bit write, logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit error_first;
    int waits;
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'(rand32());
    ahb_hwdata = write ? wdata : rand32();
    waits = 0;
    error_first = 1'b0;
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout === 1'b1) break;
      if (ahb_hresp === 1'b1) error_first = 1'b1;
      waits++;
      if (waits > 2000) begin
        bench_error("AHB data phase never ended");
        break;
      end
    end
    error = (ahb_hresp === 1'b1);
    if (error && (!error_first || waits != 1)) bench_error("AHB ERROR response is not exactly two cycles");
    if (!error && error_first) bench_error("AHB hresp high in a wait state of an OKAY response");
    rdata = ahb_hrdata;
    ahb_last_waits = waits;
  endtask

  task automatic ahb_access(bit write, logic [11:0] address, logic [2:0] size, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge fab_clk);
    #0.2;
    ahb_address(write, address, size);
    ahb_data(write, wdata, rdata, error);
  endtask

  // Two transfers back to back, the second address phase during the first data phase
  task automatic ahb_pair(bit first_write, logic [11:0] first, logic [31:0] first_wdata,
                          bit second_write, logic [11:0] second, logic [31:0] second_wdata,
                          output logic [31:0] first_rdata, output logic [31:0] second_rdata);
    @(posedge fab_clk);
    #0.2;
    ahb_address(first_write, first, 3'd2);
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    #0.2;
    ahb_address(second_write, second, 3'd2);
    ahb_hwdata = first_write ? first_wdata : rand32();
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) bench_error($sformatf("AHB access to 0x%03h in a pair got ERROR", first));
    first_rdata = ahb_hrdata;
    #0.2;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = second_write ? second_wdata : rand32();
    do @(posedge fab_clk); while (ahb_hreadyout !== 1'b1);
    if (ahb_hresp !== 1'b0) bench_error($sformatf("AHB access to 0x%03h in a pair got ERROR", second));
    second_rdata = ahb_hrdata;
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    ahb_access(1'b1, address, 3'd2, data, rdata, error);
    if (error) bench_error($sformatf("AHB write of 0x%03h got ERROR", address));

    // a lane in link reset is not READY, so its STATUS interval no longer holds
    if (address[11:2] == REG_LINK_RESET[11:2] && fab_rst_n === 1'b1) begin
      lane_held = data[LANES-1:0];
      for (int l = 0; l < LANES; l++) if (lane_held[l]) tx_status_last[l] = -1;
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(1'b0, address, 3'd2, 32'h0, data, error);
    if (error) bench_error($sformatf("AHB read of 0x%03h got ERROR", address));
    if ($isunknown(data)) bench_error($sformatf("AHB read of 0x%03h returned unknown bits", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            what, address, data, expected, mask));
  endtask

  // SEQUENCER HELPERS
  function automatic void note(string message);
    if (verbose) $display("cycle %0d: %s", cycle, message);
  endfunction

  task automatic core_wait(int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Reads every lane counter into the baseline or the latest set
  task automatic read_counters(bit latest);
    logic [31:0] data;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 6; k++) begin
        reg_read(REG_COUNTERS + 12'(32 * l + 4 * k), data);
        if (latest) counter_now[l][k] = data;
        else counter_base[l][k] = data;
      end
    end
  endtask

  // Counter delta against the baseline
  function automatic longint counted(int l, int k);
    return longint'(counter_now[l][k] - counter_base[l][k]);
  endfunction

  function automatic void expect_count(int l, int k, longint low, longint high, string what);
    if (counted(l, k) < low || counted(l, k) > high)
      bench_error($sformatf("lane %0d counter %0d (%s) rose by %0d, expected %0d to %0d", l, k, what, counted(l, k), low, high));
  endfunction

  task automatic wait_links(logic [LANES-1:0] lanes, int timeout);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_LINK_STATUS, status);
      if ((status[16 +: LANES] & lanes) == lanes && (status[0 +: LANES] & lanes) == lanes) break;
      if (cycle - start > timeout) begin
        bench_error($sformatf("links 0x%02h not ready after %0d cycles (LINK_STATUS 0x%08h)", lanes, timeout, status));
        break;
      end
      core_wait(64);
    end
    if (verbose) $display("cycle %0d: links 0x%02h ready", cycle, lanes);
  endtask

  function automatic logic [31:0] conn_cfg_value(int n);
    return {22'h0, 2'(conn_width[n]), 2'b00, 2'(conn_channel[n]), 3'b000, conn_enabled[n]};
  endfunction

  // Applies routes: where each connection's frames arrive and on which channel
  function automatic void set_routes();
    int group;
    int leader;
    for (int n = 0; n < CONNS; n++) conn_leader[n] = n;
    for (int n = 0; n < CONNS; n++) begin
      group = 1 << conn_width[n];
      if (conn_width[n] > 0 && conn_enabled[n]) begin
        for (int g = 1; g < group; g++) conn_leader[n + 2 * g] = n;
      end
    end
    for (int n = 0; n < CONNS; n++) begin
      leader = conn_leader[2 * lane_dst[n / 2] + n % 2];
      conn_dest[n] = leader;
      conn_unordered[n] = (conn_width[n] > 0);
      conn_credit_max[n] = 16 << conn_width[n];
      rx_channel[n] = conn_channel[conn_leader[n]];
    end
    for (int l = 0; l < LANES; l++) lane_src[lane_dst[l]] = l;
  endfunction

  task automatic wait_conn_status(int n, logic [31:0] mask, logic [31:0] expected, int timeout);
    logic [31:0] status;
    longint start;
    start = cycle;
    forever begin
      reg_read(REG_CONN_STATUS + 12'(4 * n), status);
      if ((status & mask) == (expected & mask)) break;
      if (cycle - start > timeout) begin
        bench_error($sformatf("CONN_STATUS[%0d] reads 0x%08h, expected 0x%08h under mask 0x%08h after %0d cycles",
                              n, status, expected, mask, timeout));
        break;
      end
      core_wait(32);
    end
  endtask

  // Writes every entry, then waits for the last, since writes take effect in order
  task automatic write_table();
    int last;
    last = 0;
    for (int n = 0; n < CONNS; n++) begin
      reg_write(REG_CONN_CFG + 12'(4 * n), conn_cfg_value(n));
      last = n;
    end
    wait_conn_status(last, 32'h331, conn_cfg_value(last), 2000);
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    bench_live = 1'b1;
    core_wait(20);
    fab_rst_n = 1'b1;
    core_wait(3);
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    core_wait(8);
    outputs_checked = 1'b1;
  endtask

  function automatic void traffic(bit on);
    for (int n = 0; n < CONNS; n++) conn_sending[n] = on && conn_enabled[n] && conn_leader[n] == n;
  endfunction

  function automatic int open_frames();
    int count;
    count = 0;
    for (int n = 0; n < CONNS; n++) count += conn_open[n];
    return count;
  endfunction

  // Counted frames are sent, every frame due has arrived and every credit is home
  task automatic drain(int timeout);
    longint start;
    int due;
    bit credits_home;
    for (int n = 0; n < CONNS; n++) if (conn_frames_left[n] < 0) conn_sending[n] = 1'b0;
    start = cycle;
    forever begin
      core_wait(16);
      due = 0;
      for (int n = 0; n < CONNS; n++) if (conn_sending[n] && conn_frames_left[n] > 0) due++;
      for (int n = 0; n < CONNS; n++) begin
        due += rx_open[n];
        for (int i = 0; i < scoreboard[n].size(); i++) if (scoreboard[n][i].fate == 32'(FATE_MUST)) due++;
      end
      credits_home = 1'b1;
      for (int n = 0; n < CONNS; n++) if (conn_credit[n] != conn_credit_max[n]) credits_home = 1'b0;
      if (open_frames() == 0 && due == 0 && credits_home) break;
      if (cycle - start > timeout) begin
        for (int n = 0; n < CONNS; n++) begin
          if (scoreboard[n].size() > 0 && scoreboard[n][0].fate == 32'(FATE_MUST))
            bench_error($sformatf("connection %0d lost frame 0x%08h (%0d dwords, sent at cycle %0d), %0d frames due",
                                  n, scoreboard[n][0].tag, scoreboard[n][0].length, scoreboard[n][0].sent_cycle,
                                  scoreboard[n].size()));
          if (conn_credit[n] != conn_credit_max[n])
            bench_error($sformatf("connection %0d holds %0d of its %0d credits after draining",
                                  n, conn_credit[n], conn_credit_max[n]));
        end
        if (open_frames() != 0) bench_error("egress frames still open after draining");
        break;
      end
    end
    traffic(1'b0);
  endtask

  function automatic int total_checked();
    int total;
    total = 0;
    for (int n = 0; n < CONNS; n++) total += frames_checked[n];
    return total;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("frames checked %0d, cut by a flush %0d, dropped whole %0d", total_checked(), frames_cut, frames_dropped);
    if (verbose) begin
      $display("credit totals from %0d to %0d against slots freed, longest STATUS interval %0d cycles",
               credit_lag_min, credit_lag_max, status_gap_max);
      $display("latest DATA packet without an owed ack %0d cycles after its packet's delivery", status_late_max);
      for (int l = 0; l < LANES; l++) $display("lane %0d went back to older packets %0d times", l, rewinds_seen[l]);
      for (int l = 0; l < LANES; l++) $display("lane %0d receives %0d bits off the word boundary", l, rx_shift[l]);
      for (int l = 0; l < LANES; l++)
        $display("lane %0d sent %0d blocks: DATA %0d and %0d, STATUS %0d, INIT %0d, %0d DATA cut by a flush, %0d targets hit",
                 l, tx_blocks[l], tx_data_packets[l][0], tx_data_packets[l][1], tx_status_packets[l], tx_init_packets[l],
                 tx_packets_cut[l], arm_fired[l]);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    $finish;
  endtask

  // Every connection that sent frames due somewhere had some checked there
  function automatic void expect_all_delivered();
    for (int n = 0; n < CONNS; n++) begin
      if (frames_sent[n] > 0 && frames_checked[conn_dest[n]] == 0)
        bench_error($sformatf("connection %0d sent %0d frames and none were checked at connection %0d",
                              n, frames_sent[n], conn_dest[n]));
    end
  endfunction

  // Whole patterns of the first lane's strobes
  task automatic measure(int patterns);
    real window_ns;
    real payload;
    real frames;
    real lowest_payload;
    real lowest_frames;
    longint words;
    meas_cycles = 0;
    for (int l = 0; l < LANES; l++) begin
      meas_tx_words[l] = 0;
      meas_tx_busy[l] = 0;
      meas_rx_words[l] = 0;
      meas_rx_busy[l] = 0;
      meas_frame_dwords[l] = 0;
    end
    meas_on = 1'b1;
    while (meas_cycles < 188 * patterns) @(negedge core_clk);
    meas_on = 1'b0;
    window_ns = real'(meas_cycles) * period_ns;
    lowest_payload = 1.0e9;
    lowest_frames = 1.0e9;
    words = 75 * patterns;
    for (int l = 0; l < LANES; l++) begin
      if (meas_tx_words[l] != words || meas_rx_words[l] != words)
        bench_error($sformatf("lane %0d moved %0d and %0d words in the window, not %0d", l, meas_tx_words[l], meas_rx_words[l], words));
      payload = real'(meas_tx_busy[l] < meas_rx_busy[l] ? meas_tx_busy[l] : meas_rx_busy[l]) * 128.0 / window_ns;
      frames = real'(meas_frame_dwords[l]) * 32.0 / window_ns;
      $display("lane %0d: %0d and %0d busy blocks of %0d, %0d frame dwords", l, meas_tx_busy[l], meas_rx_busy[l],
               words * 40 / 150, meas_frame_dwords[l]);
      if (payload < lowest_payload) lowest_payload = payload;
      if (frames < lowest_frames) lowest_frames = frames;
    end
    $display("FIGURE lane_payload_gbps %0.3f", lowest_payload);
    $display("FIGURE lane_frame_gbps %0.3f", lowest_frames);
  endtask

  // Waits until every armed target of these lanes was hit
  task automatic wait_targets_hit(int first, int last, int timeout);
    longint start;
    bit armed;
    start = cycle;
    do begin
      @(negedge core_clk);
      armed = 1'b0;
      for (int l = first; l <= last; l++) if (arm_kind[l] != ARM_NONE) armed = 1'b1;
    end while (armed && cycle - start < timeout);
    for (int l = first; l <= last; l++) begin
      if (arm_kind[l] != ARM_NONE) bench_error($sformatf("the targeted packet on lane %0d was never seen", l));
    end
  endtask

  // CONFIGURATIONS
  // All lanes looped back, the two slots of a lane on different channels
  function automatic void loopback_setup();
    for (int l = 0; l < LANES; l++) begin
      lane_dst[l] = l;
      lane_pattern[l] = PATTERN_PAIRS;
      lane_phase[l] = 23 * l;
    end
    for (int n = 0; n < CONNS; n++) begin
      conn_enabled[n] = 1'b1;
      conn_channel[n] = (n / 2 + 2 * (n % 2)) % CHANNELS;
      conn_width[n] = 0;
      conn_fate[n] = FATE_MUST;
      conn_frames_left[n] = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 100;
      in_ready_pct[c] = 100;
      in_hold_low[c] = 1'b0;
    end
    conn_long_pct = 30;
    conn_max_length = 263;
    set_routes();
  endfunction

  function automatic void set_fates(int first, int last, int fate);
    for (int n = first; n <= last; n++) conn_fate[n] = fate;
  endfunction

  // Frames due at these arriving connections may now be lost or cut
  function automatic void release_due(int first, int last);
    frame_t frame;
    for (int n = first; n <= last; n++) begin
      for (int i = 0; i < scoreboard[n].size(); i++) begin
        frame = scoreboard[n][i];
        frame.fate = 32'(FATE_MAY);
        scoreboard[n][i] = frame;
      end
      if (rx_open[n]) begin
        frame = rx_frame[n];
        frame.fate = 32'(FATE_MAY);
        rx_frame[n] = frame;
      end
    end
  endfunction

  // RUNS
  task automatic run_workload();
    loopback_setup();
    conn_long_pct = 75;
    min_frames = 80;
    credit_check = 1'b1;
    power_on_reset();
    write_table();
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(1500);
    read_counters(1'b0);

    // every ack total that changes in the window goes out in the spare dwords of the next DATA packet
    status_check = 1'b1;
    measure(20);
    status_check = 1'b0;
    read_counters(1'b1);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 6; k++) expect_count(l, k, 0, 0, "clean line");
    end
    drain(20000);
    expect_all_delivered();
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 80;
      in_ready_pct[c] = 70;
    end
    min_frames = 60;
    power_on_reset();
    write_table();
    reg_write(REG_REPLAY_TIMEOUT, 32'h200);
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(2000);

    // core reset alone, in mid-traffic
    if (open_frames() == 0) bench_error("bench: no frame open at the core reset");
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    core_wait(12);
    reg_read(REG_LINK_STATUS, data);
    if (data !== 32'h0 || ahb_last_waits != 0)
      bench_error($sformatf("LINK_STATUS in core reset reads 0x%08h after %0d wait states, expected zero at once", data, ahb_last_waits));
    reg_read(REG_CONN_STATUS + 12'h14, data);
    if (data !== 32'h0 || ahb_last_waits != 0)
      bench_error($sformatf("CONN_STATUS[5] in core reset reads 0x%08h after %0d wait states, expected zero at once", data, ahb_last_waits));
    reg_read(REG_COUNTERS + 12'h44, data);
    if (data !== 32'h0 || ahb_last_waits != 0)
      bench_error($sformatf("a counter in core reset reads 0x%08h after %0d wait states, expected zero at once", data, ahb_last_waits));
    reg_expect(REG_CONN_CFG + 12'h14, 32'h331, conn_cfg_value(5), "CONN_CFG keeps its value in core reset");
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h200, "REPLAY_TIMEOUT keeps its value in core reset");
    core_wait(20);

    // AHB access and egress beat in the first cycle after the reset
    @(posedge fab_clk);
    #0.2;
    ahb_address(1'b0, REG_LINK_STATUS, 3'd2);
    @(posedge core_clk);
    #0.05;
    core_rst_n = 1'b1;
    offer_beat_now(1);
    ahb_data(1'b0, 32'h0, data, error);
    if (error || data !== 32'h0)
      bench_error($sformatf("LINK_STATUS read in the first cycle after core reset: 0x%08h, error %0b", data, error));

    // the core takes the table again by itself
    wait_links('1, 30000);
    for (int n = 0; n < CONNS; n += 5) wait_conn_status(n, 32'h331, conn_cfg_value(n), 500);
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS after a core reset");
    if (ahb_irq !== 1'b0) bench_error("ahb_irq high after a core reset");
    core_wait(2500);
    drain(20000);
    expect_all_delivered();
  endtask

  task automatic run_fab_reset();
    logic [31:0] data;
    bit error;
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 85;
      in_ready_pct[c] = 80;
    end
    conn_long_pct = 60;
    min_frames = 70;
    power_on_reset();
    write_table();
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(1500);

    // fabric reset alone, with frames open
    while (open_frames() < 3) @(negedge core_clk);
    set_fates(0, CONNS - 1, FATE_MAY);
    @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b0;
    repeat (4) begin
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1) bench_error("ahb_hreadyout low in fabric reset with no transfer");
      if (ahb_irq !== 1'b0) bench_error("ahb_irq high in fabric reset");
    end

    // an access early in a long reset ends with OKAY and no effect
    ahb_access(1'b1, REG_REPLAY_TIMEOUT, 3'd2, 32'h123, data, error);
    if (error || ahb_last_waits > 4)
      bench_error($sformatf("a write in fabric reset ended after %0d wait states, error %0b", ahb_last_waits, error));
    repeat (4) @(posedge fab_clk);

    // access in the first cycle after the reset
    @(posedge fab_clk);
    #0.2;
    ahb_address(1'b0, REG_REPLAY_TIMEOUT, 3'd2);
    #0.3;
    fab_rst_n = 1'b1;
    ahb_data(1'b0, 32'h0, data, error);
    if (error || data[11:0] !== 12'h3FF)
      bench_error($sformatf("REPLAY_TIMEOUT read in the first cycle after fabric reset: 0x%08h, error %0b", data, error));
    if (ahb_last_waits == 0 || ahb_last_waits > 3)
      bench_error($sformatf("the access in the first cycle after fabric reset was held %0d cycles, not 1 to 3", ahb_last_waits));

    // disabled by default: later frames are discarded and their credits returned
    core_wait(150);
    set_fates(0, CONNS - 1, FATE_NEVER);
    core_wait(600);
    traffic(1'b0);
    while (open_frames() > 0) @(negedge core_clk);
    for (int n = 0; n < CONNS; n++) wait_conn_status(n, 32'h3, 32'h2, 8000);
    for (int n = 0; n < CONNS; n++) begin
      if (conn_credit[n] != conn_credit_max[n])
        bench_error($sformatf("connection %0d is idle while the transport holds %0d of %0d credits", n, conn_credit[n], conn_credit_max[n]));
    end
    reg_expect(REG_IRQ_ENABLE, 32'hFF, 32'h0, "IRQ_ENABLE after fabric reset");
    reg_expect(REG_CONN_CFG + 12'h1C, 32'h331, 32'h0, "CONN_CFG after fabric reset");

    // remap and enable again
    for (int n = 0; n < CONNS; n++) begin
      conn_enabled[n] = 1'b0;
      reg_write(REG_CONN_CFG + 12'(4 * n), conn_cfg_value(n));
    end
    wait_conn_status(CONNS - 1, 32'h33, conn_cfg_value(CONNS - 1) | 32'h2, 2000);
    for (int n = 0; n < CONNS; n++) conn_enabled[n] = 1'b1;
    write_table();
    set_fates(0, CONNS - 1, FATE_MUST);
    traffic(1'b1);
    core_wait(2500);
    drain(20000);
    expect_all_delivered();
  endtask

  // Lane l loses block lock while its far end stays READY, and must not go back to older
  // packets again once it is READY. The far end answers every INIT sent meanwhile, and some
  // answers arrive after the lane is READY again. Sixteen invalid headers drop the lock without
  // a slip, so it is found again after 64 blocks.
  task automatic relock(int l);
    logic [31:0] data;
    longint start;
    bit lock_lost;
    rewind_watch[l] = 1'b1;
    break_headers(lane_src[l], 16);
    start = cycle;
    lock_lost = 1'b0;
    while (!lock_lost && cycle - start < 3000) begin
      reg_read(REG_LINK_STATUS, data);
      if (data[l] === 1'b0) lock_lost = 1'b1;
    end
    if (!lock_lost) bench_error($sformatf("lane %0d kept block lock through 16 invalid sync headers", l));
    wait_links(8'(1 << l) | 8'(1 << lane_src[l]), 20000);
    core_wait(800);
    rewind_watch[l] = 1'b0;
  endtask

  task automatic run_link_reset();
    loopback_setup();
    lane_dst[0] = 1;
    lane_dst[1] = 0;
    lane_dst[6] = 7;
    lane_dst[7] = 6;
    set_routes();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 85;
      in_ready_pct[c] = 85;
    end
    min_frames = 100;
    power_on_reset();
    write_table();
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(1500);

    // lanes 0 and 1 one at a time, then lanes 2 to 7 together
    for (int step = 0; step < 3; step++) begin
      logic [LANES-1:0] held;
      int first;
      int last;
      longint window;
      held = (step == 0) ? 8'h01 : (step == 1) ? 8'h02 : 8'hFC;
      first = (step < 2) ? 0 : 4;
      last = (step < 2) ? 3 : CONNS - 1;
      set_fates(first, last, FATE_MAY);
      release_due(first, last);

      // Lane 7's transport is idle through the last step, so that lane 7 stays at zero
      if (step == 2) begin
        conn_sending[14] = 1'b0;
        conn_sending[15] = 1'b0;
        reg_write(REG_REPLAY_TIMEOUT, 32'hFFF);
      end
      reg_write(REG_LINK_RESET, 32'(held));
      note($sformatf("lanes 0x%02h held in link reset", held));

      // A held lane is in flush: idle blocks only, and its INITs start once it is released
      for (int l = 0; l < LANES; l++) begin
        init_watch_from[l] = held[l] ? cycle + 100 : -1;
        init_watch_count[l] = 0;
      end
      core_wait(400);
      reg_expect(REG_LINK_STATUS, 32'(held) << 16, 32'h0, "lane held in link reset is not ready");
      for (int l = 0; l < LANES; l++) begin
        if (!held[l] || init_watch_from[l] < 0) continue;
        window = cycle - init_watch_from[l];
        if (init_watch_count[l] != 0)
          bench_error($sformatf("lane %0d sent %0d INITs in %0d cycles of link reset, where it must send none",
                                l, init_watch_count[l], window));
        init_watch_from[l] = -1;
      end
      if (step == 2) restart_probe[6] = PROBE_ARMED;
      reg_write(REG_LINK_RESET, 32'h0);
      note($sformatf("lanes 0x%02h released from link reset", held));

      // While lanes 2 to 7 find their block lock again, lanes 1 and 0 lose theirs in turn
      if (step == 2) begin
        relock(1);
        relock(0);
      end
      wait_links(held | ((step < 2) ? 8'h03 : 8'h00), 20000);

      // Lane 6 leaves zero with packets that lane 7 never gets, then loses block lock away
      // from zero. Lane 7 stays READY at zero and answers its INITs with fresh ones, so lane 6
      // flushes and enters READY on one INIT, and its new packets start again from 0.
      if (step == 2) begin
        while (restart_probe[6] != PROBE_OFF && cycle < watchdog_cycles) @(negedge core_clk);
        wait_links(8'hC0, 20000);
        conn_sending[14] = 1'b1;
        conn_sending[15] = 1'b1;
        reg_write(REG_REPLAY_TIMEOUT, 32'h3FF);
      end
      core_wait(200);
      set_fates(first, last, FATE_MUST);
      core_wait(1000);
    end

    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'hFF, "IRQ_STATUS after link resets of every lane");
    if (ahb_irq !== 1'b1) bench_error("ahb_irq low with IRQ_STATUS and IRQ_ENABLE set");
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h00, "IRQ_STATUS after clearing");
    @(posedge fab_clk);
    if (ahb_irq !== 1'b0) bench_error("ahb_irq high after IRQ_STATUS was cleared");
    drain(20000);
    expect_all_delivered();
  endtask

  task automatic run_errors();
    logic [31:0] data;
    bit lock_lost;
    longint start;
    loopback_setup();
    lane_dst[2] = 3;
    lane_dst[3] = 2;
    set_routes();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 90;
      in_ready_pct[c] = 90;
    end
    min_frames = 100;
    credit_check = 1'b1;
    power_on_reset();
    write_table();
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(600);
    read_counters(1'b0);

    // correctable codewords on lanes 0 and 7, uncorrectable ones on lane 1
    fixable_symbols[0] = 1;
    fixable_gap[0] = 120;
    fixable_left[0] = 16;
    fixable_symbols[7] = 2;
    fixable_gap[7] = 130;
    fixable_left[7] = 16;
    bad_gap[1] = 500;
    bad_left[1] = 6;

    // lane 4 goes quiet, ingress channel 2 holds lane 6 slot 0
    conn_sending[8] = 1'b0;
    conn_sending[9] = 1'b0;
    in_hold_low[2] = 1'b1;
    start = cycle;

    // lock lost at lane 3 alone
    break_headers(2, 20);
    lock_lost = 1'b0;
    while (!lock_lost && cycle - start < 3000) begin
      reg_read(REG_LINK_STATUS, data);
      if (data[3] === 1'b0) lock_lost = 1'b1;
      if (data[2] !== 1'b1) bench_error("lane 2 lost block lock, but only lane 3's receive side was broken");
    end
    if (!lock_lost) bench_error("lane 3 kept block lock through 20 invalid sync headers");

    // Lane 3 needs at least 64 blocks to lock again and hears nothing until then, so it sends an
    // INIT every 64 cycles and no more
    init_watch_from[3] = cycle + 20;
    init_watch_count[3] = 0;
    core_wait(470);
    if (init_watch_count[3] < 6 || init_watch_count[3] > 8)
      bench_error($sformatf("lane 3 sent %0d INITs in 450 cycles without block lock, not one every 64 cycles", init_watch_count[3]));
    init_watch_from[3] = -1;

    // the last packet of a burst lost on lane 4
    while (conn_open[8] || conn_open[9]) @(negedge core_clk);
    core_wait(800);
    conn_lengths[8].push_back(40);
    conn_frames_left[8] = 1;
    arm_slot[4] = 0;
    arm_kind[4] = ARM_LAST_DATA;
    conn_sending[8] = 1'b1;

    // a NAK lost on lane 5
    arm_kind[5] = ARM_NAK;
    bad_gap[5] = 100;
    bad_left[5] = 1;

    // a credit-bearing STATUS lost on lane 6
    while (cycle - start < 3000) @(negedge core_clk);
    arm_slot[6] = 0;
    arm_kind[6] = ARM_CREDIT;
    in_hold_low[2] = 1'b0;

    start = cycle;
    while ((arm_kind[4] != ARM_NONE || arm_kind[5] != ARM_NONE || arm_kind[6] != ARM_NONE) && cycle - start < 6000)
      @(negedge core_clk);
    for (int l = 4; l < 7; l++) begin
      if (arm_kind[l] != ARM_NONE) bench_error($sformatf("the targeted packet on lane %0d was never seen", l));
    end
    while (conn_frames_left[8] != 0) @(negedge core_clk);
    conn_frames_left[8] = -1;
    conn_frames_left[9] = -1;
    conn_sending[9] = 1'b1;
    wait_links('1, 20000);
    core_wait(2500);
    read_counters(1'b1);
    expect_count(0, 0, 16, 16, "corrected");
    expect_count(0, 1, 0, 0, "uncorrectable");
    expect_count(7, 0, 16, 16, "corrected");
    expect_count(7, 1, 0, 0, "uncorrectable");
    expect_count(1, 1, 6, 6, "uncorrectable");
    expect_count(1, 3, 1, 1000, "NAKs");
    expect_count(1, 4, 1, 1000, "replays");
    expect_count(4, 1, 1, 1, "uncorrectable");
    expect_count(4, 4, 1, 1000, "replays");
    expect_count(5, 1, 2, 2, "uncorrectable");
    expect_count(5, 3, 1, 1000, "NAKs");
    expect_count(5, 4, 1, 1000, "replays");
    expect_count(6, 1, 1, 1, "uncorrectable");
    for (int l = 0; l < LANES; l++) expect_count(l, 5, 0, 0, "bad frame CRC");
    // A lost codeword garbles the start of the next block through the descrambler. Random ones
    // reach only its bit 1, a reserved header bit, but a targeted one reaches the ack and count
    // fields, so the next packet may fail its CRC on lanes 4 to 6.
    for (int l = 0; l < LANES; l++) if (l < 2 || l == 7) expect_count(l, 2, 0, 0, "packet CRC errors");
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h08, "IRQ_STATUS: lane 3 alone left READY");
    drain(30000);
    expect_all_delivered();
  endtask

  task automatic run_lengths();
    int lengths [$];
    int pick;
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 70;
      in_ready_pct[c] = 60;
    end
    for (int length = 7; length <= 263; length++) lengths.push_back(length);
    while (lengths.size() > 0) begin
      pick = int'(rand32() % lengths.size());
      conn_lengths[lengths.size() % CONNS].push_back(lengths[pick]);
      lengths.delete(pick);
    end
    for (int n = 0; n < CONNS; n++) begin
      conn_frames_left[n] = conn_lengths[n].size();
      conn_channel[n] = (n / 2 + 1 + 2 * (n % 2)) % CHANNELS;
    end
    set_routes();
    min_frames = 257;
    credit_check = 1'b1;
    power_on_reset();
    write_table();
    wait_links('1, 30000);
    read_counters(1'b0);

    // one frame each on lanes 1 and 5 with a wrong frame CRC
    conn_frames_left[3]++;
    conn_lengths[3].push_front(100);
    conn_bad_next[3] = 1'b1;
    conn_frames_left[10]++;
    conn_lengths[10].push_front(33);
    conn_bad_next[10] = 1'b1;
    traffic(1'b1);
    drain(60000);
    read_counters(1'b1);
    for (int l = 0; l < LANES; l++) begin
      expect_count(l, 5, (l == 1 || l == 5) ? 1 : 0, (l == 1 || l == 5) ? 1 : 0, "bad frame CRC");
      for (int k = 0; k < 5; k++) expect_count(l, k, 0, 0, "clean line");
    end
    expect_all_delivered();
  endtask

  task automatic run_arbitration();
    loopback_setup();
    lane_dst[0] = 1;
    lane_dst[1] = 0;
    lane_dst[4] = 5;
    lane_dst[5] = 4;
    lane_pattern[0] = PATTERN_HALF16;
    lane_pattern[1] = PATTERN_BURST25;
    lane_pattern[2] = PATTERN_BURST5;
    lane_pattern[3] = PATTERN_PAIRS;
    lane_pattern[4] = PATTERN_BURST80;
    lane_pattern[5] = PATTERN_HALF16;
    lane_pattern[6] = PATTERN_BURST25;
    lane_pattern[7] = PATTERN_BURST5;
    for (int n = 0; n < CONNS; n++) conn_channel[n] = 2 * ((n / 2) % 2) + n % 2;
    set_routes();
    min_frames = 100;
    credit_check = 1'b1;
    power_on_reset();
    write_table();

    // channels 0 and 1 at full rate into both slots of lane 2
    conn_sending[4] = 1'b1;
    conn_sending[5] = 1'b1;
    core_wait(600);
    if (ch_stalls[0] == 0 || ch_stalls[1] == 0)
      bench_error("two channels at full rate into one lane saw no back-pressure");
    traffic(1'b1);
    wait_links('1, 30000);

    // correctable codewords of one and two random symbol errors on every lane
    read_counters(1'b0);
    for (int l = 0; l < LANES; l++) begin
      fixable_symbols[l] = 0;
      fixable_gap[l] = 150 + 11 * l;
      fixable_left[l] = 13 + l;
      inject_next[l] = cycle + 20 * l;
    end
    core_wait(5000);
    read_counters(1'b1);
    for (int l = 0; l < LANES; l++) begin
      expect_count(lane_dst[l], 0, 13 + l, 13 + l, "corrected");
      expect_count(lane_dst[l], 1, 0, 0, "uncorrectable");
      expect_count(lane_dst[l], 2, 0, 0, "packet CRC errors");
    end
    drain(30000);
    expect_all_delivered();
  endtask

  task automatic run_remap();
    logic [31:0] data;
    int old_channel;
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 80;
      in_ready_pct[c] = 80;
    end
    conn_long_pct = 50;
    min_frames = 100;
    credit_check = 1'b1;
    power_on_reset();
    write_table();
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(1000);

    // a channel change on an enabled connection drains it before it applies
    while (!(conn_open[6] && conn_beat[6] < 60 && conn_frame[6].length > 160)) @(negedge core_clk);
    old_channel = conn_channel[6];
    conn_sending[6] = 1'b0;
    reg_write(REG_CONN_CFG + 12'h18, conn_cfg_value(6) ^ 32'(old_channel << 4) ^ 32'(((old_channel + 1) % CHANNELS) << 4));
    note($sformatf("connection 6 asked to move from channel %0d, %0d credits held", old_channel, conn_credit[6]));
    core_wait(40);
    reg_expect(REG_CONN_STATUS + 12'h18, 32'h33, 32'(old_channel << 4), "CONN_STATUS of a connection draining for a new channel");
    wait_conn_status(6, 32'h31, 32'(((old_channel + 1) % CHANNELS) << 4) | 32'h1, 8000);
    conn_channel[6] = (old_channel + 1) % CHANNELS;
    note($sformatf("connection 6 on channel %0d, %0d credits held", conn_channel[6], conn_credit[6]));
    if (conn_credit[6] != 16) bench_error($sformatf("connection 6 took its new channel with %0d credits held", conn_credit[6]));
    set_routes();
    conn_sending[6] = 1'b1;

    // disable in mid-frame: the open frame is delivered whole
    while (!(conn_open[5] && conn_beat[5] < 40 && conn_frame[5].length > 160)) @(negedge core_clk);
    conn_enabled[5] = 1'b0;
    set_fates(5, 5, FATE_MAY);
    reg_write(REG_CONN_CFG + 12'h14, conn_cfg_value(5));
    wait_conn_status(5, 32'h1, 32'h0, 2000);

    // frames started while disabled are discarded, with their credits
    set_fates(5, 5, FATE_NEVER);
    conn_frames_left[5] = 2;
    while (conn_frames_left[5] != 0) @(negedge core_clk);
    conn_sending[5] = 1'b0;
    wait_conn_status(5, 32'h3, 32'h2, 5000);
    if (conn_credit[5] != 16) bench_error($sformatf("connection 5 is idle with %0d credits held", conn_credit[5]));

    // move connection 5 to another channel while disabled, then enable it
    conn_channel[5] = (conn_channel[5] + 1) % CHANNELS;
    reg_write(REG_CONN_CFG + 12'h14, conn_cfg_value(5));
    wait_conn_status(5, 32'h30, conn_cfg_value(5), 500);
    set_routes();
    conn_enabled[5] = 1'b1;
    reg_write(REG_CONN_CFG + 12'h14, conn_cfg_value(5));
    wait_conn_status(5, 32'h31, conn_cfg_value(5), 500);
    set_fates(5, 5, FATE_MUST);
    conn_frames_left[5] = -1;
    conn_sending[5] = 1'b1;

    // a beat without sof outside a frame is dropped without a credit
    stray_conn[conn_channel[7]] = 7;
    core_wait(2500);
    if (stray_conn[conn_channel[7]] >= 0) bench_error("bench: the beat without sof was never offered");
    drain(20000);
    expect_all_delivered();
  endtask

  // Timer expiries meet ACKs and NAKs meet new packets at every scheduler
  task automatic run_replay();
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 95;
      in_ready_pct[c] = 90;
    end
    conn_long_pct = 0;
    conn_max_length = 40;
    min_frames = 100;
    credit_check = 1'b1;
    power_on_reset();
    write_table();
    reg_write(REG_REPLAY_TIMEOUT, 32'd64);
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(300);
    read_counters(1'b0);

    // Four codewords at random, then one inside a DATA packet with its header and last block
    // kept. An odd count also shows a counter bit that flips at every event.
    for (int l = 0; l < LANES; l++) begin
      bad_gap[l] = 400 + 37 * l;
      bad_left[l] = 4;
      inject_next[l] = cycle + 50 * l;
    end
    core_wait(2800);
    for (int l = 0; l < LANES; l++) arm_kind[l] = ARM_MID_DATA;
    wait_targets_hit(0, LANES - 1, 3000);
    core_wait(600);
    read_counters(1'b1);

    // A packet that lost a block is discarded for its bad block, and its CRC is never checked.
    // A lost codeword also garbles the start of the next block through the descrambler, but a
    // random one only at its bit 1, a reserved header bit, and a targeted one inside a packet
    // that is discarded anyway.
    for (int l = 0; l < LANES; l++) begin
      expect_count(l, 1, 5, 5, "uncorrectable");
      expect_count(l, 2, 0, 0, "packet CRC errors");
      expect_count(l, 4, 5, 100000, "replays");
    end
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS: no lane left READY");
    drain(20000);
    expect_all_delivered();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] data_second;
    bit error;
    loopback_setup();
    for (int n = 0; n < CONNS; n++) conn_enabled[n] = 1'b0;
    set_routes();
    min_frames = 16;
    power_on_reset();

    // no lane can have 64 valid sync headers this soon after reset
    reg_expect(REG_LINK_STATUS, 32'hFFFFFFFF, 32'h0, "LINK_STATUS just after reset");

    // defaults
    reg_expect(REG_ID, 32'hFFFFFFFF, {16'h5A53, 8'(LANES), 8'h01}, "ID");
    reg_expect(REG_LINK_RESET, 32'(1 << LANES) - 1, 32'h0, "LINK_RESET default");
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h3FF, "REPLAY_TIMEOUT default");
    reg_expect(REG_IRQ_STATUS, 32'(1 << LANES) - 1, 32'h0, "IRQ_STATUS default");
    reg_expect(REG_IRQ_ENABLE, 32'(1 << LANES) - 1, 32'h0, "IRQ_ENABLE default");
    for (int n = 0; n < CONNS; n++) reg_expect(REG_CONN_CFG + 12'(4 * n), 32'h331, 32'h0, "CONN_CFG default");
    for (int n = 0; n < CONNS; n += 3) reg_expect(REG_CONN_STATUS + 12'(4 * n), 32'h333, 32'h2, "CONN_STATUS default");

    // the two low address bits are ignored
    reg_expect(REG_ID | 12'h3, 32'hFFFFFFFF, {16'h5A53, 8'(LANES), 8'h01}, "ID at a byte address");
    reg_write(REG_REPLAY_TIMEOUT | 12'h2, 32'h0000_0ABC);
    reg_expect(REG_REPLAY_TIMEOUT | 12'h1, 32'hFFF, 32'hABC, "REPLAY_TIMEOUT written and read at byte addresses");

    // read-write fields
    reg_write(REG_ID, 32'h12345678);
    reg_expect(REG_ID, 32'hFFFFFFFF, {16'h5A53, 8'(LANES), 8'h01}, "ID after a write");
    reg_write(REG_REPLAY_TIMEOUT, 32'hFFFFF5A6);
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h5A6, "REPLAY_TIMEOUT");
    reg_write(REG_LINK_RESET, 32'hA5);
    reg_expect(REG_LINK_RESET, 32'hFF, 32'hA5, "LINK_RESET");
    reg_write(REG_LINK_RESET, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'h5A);
    reg_expect(REG_IRQ_ENABLE, 32'hFF, 32'h5A, "IRQ_ENABLE");
    for (int n = 0; n < CONNS; n++) begin
      reg_write(REG_CONN_CFG + 12'(4 * n), 32'hFFFFFC00 | 32'((((n + n / 8) % 4) << 8) | ((3 - n % 4) << 4)));
      reg_expect(REG_CONN_CFG + 12'(4 * n), 32'h331, 32'((((n + n / 8) % 4) << 8) | ((3 - n % 4) << 4)), "CONN_CFG");
    end
    wait_conn_status(CONNS - 1, 32'h333, 32'h002, 500);
    for (int n = 0; n < CONNS; n++)
      reg_expect(REG_CONN_STATUS + 12'(4 * n), 32'h333, 32'((((n + n / 8) % 4) << 8) | ((3 - n % 4) << 4)) | 32'h2,
                 "CONN_STATUS of a disabled connection after a new width and channel");

    // a new width alone is applied too
    for (int n = 0; n < CONNS; n++)
      reg_write(REG_CONN_CFG + 12'(4 * n), 32'((((n + n / 8 + 1) % 4) << 8) | ((3 - n % 4) << 4)));
    wait_conn_status(CONNS - 1, 32'h333, 32'h102, 500);
    for (int n = 0; n < CONNS; n++)
      reg_expect(REG_CONN_STATUS + 12'(4 * n), 32'h333, 32'((((n + n / 8 + 1) % 4) << 8) | ((3 - n % 4) << 4)) | 32'h2,
                 "CONN_STATUS of a disabled connection after a new width alone");

    // transfers back to back
    ahb_pair(1'b0, REG_ID, 32'h0, 1'b0, REG_REPLAY_TIMEOUT, 32'h0, data, data_second);
    if (data !== {16'h5A53, 8'(LANES), 8'h01} || data_second[11:0] !== 12'h5A6)
      bench_error($sformatf("reads back to back returned 0x%08h and 0x%08h", data, data_second));
    ahb_pair(1'b1, REG_IRQ_ENABLE, 32'h3C, 1'b1, REG_CONN_CFG + 12'h3C, 32'h310, data, data_second);
    ahb_pair(1'b0, REG_CONN_CFG + 12'h3C, 32'h0, 1'b0, REG_IRQ_ENABLE, 32'h0, data, data_second);
    if (data[9:0] !== 10'h310 || data_second[7:0] !== 8'h3C)
      bench_error($sformatf("writes back to back read back as 0x%08h and 0x%08h", data, data_second));
    ahb_pair(1'b0, REG_LINK_STATUS, 32'h0, 1'b1, REG_IRQ_ENABLE, 32'h5A, data, data_second);
    reg_expect(REG_IRQ_ENABLE, 32'hFF, 32'h5A, "IRQ_ENABLE written behind a core-side read");

    // non-word sizes get ERROR and have no effect
    for (int size = 0; size < 4; size++) begin
      if (size == 2) continue;
      ahb_access(1'b1, REG_REPLAY_TIMEOUT, 3'(size), 32'h0000_0123, data, error);
      if (!error) bench_error($sformatf("AHB write of size %0d got OKAY", size));
      ahb_access(1'b0, REG_ID, 3'(size), 32'h0, data, error);
      if (!error) bench_error($sformatf("AHB read of size %0d got OKAY", size));
    end
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h5A6, "REPLAY_TIMEOUT after writes of other sizes");

    // an unselected transfer has no effect
    @(posedge fab_clk);
    #0.2;
    ahb_address(1'b1, REG_REPLAY_TIMEOUT, 3'd2);
    ahb_hsel = 1'b0;
    ahb_data(1'b1, 32'h111, data, error);
    reg_expect(REG_REPLAY_TIMEOUT, 32'hFFF, 32'h5A6, "REPLAY_TIMEOUT after an unselected write");

    // unmapped addresses
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h018 : (i == 1) ? 12'h03C : (i == 2) ? 12'h0C0 : (i == 3) ? 12'h0FC :
                (i == 4) ? 12'h118 : (i == 5) ? 12'h11C : (i == 6) ? 12'h100 + 12'(32 * LANES) : 12'hFFC;
      reg_write(address, 32'hFFFFFFFF);
      reg_expect(address, 32'hFFFFFFFF, 32'h0, "unmapped address");
    end

    // wait states on core-side reads
    reg_read(REG_LINK_STATUS, data);
    if (ahb_last_waits == 0) bench_error("LINK_STATUS read without wait states");
    reg_read(REG_CONN_STATUS, data);
    if (ahb_last_waits == 0) bench_error("CONN_STATUS read without wait states");
    reg_read(REG_COUNTERS + 12'h24, data);
    if (ahb_last_waits == 0) bench_error("counter read without wait states");

    // links up, then the interrupt of a lane leaving READY
    reg_write(REG_REPLAY_TIMEOUT, 32'h3FF);
    for (int n = 0; n < CONNS; n++) conn_enabled[n] = 1'b1;
    loopback_setup();
    for (int n = 0; n < CONNS; n++) conn_channel[n] = (n / 2 + 2 - 2 * (n % 2)) % CHANNELS;
    set_routes();
    write_table();
    wait_links('1, 30000);
    reg_expect(REG_LINK_STATUS, 32'((1 << LANES) - 1) | (32'((1 << LANES) - 1) << 16),
               32'((1 << LANES) - 1) | (32'((1 << LANES) - 1) << 16), "LINK_STATUS with all links up");
    for (int n = 0; n < CONNS; n++) reg_expect(REG_CONN_STATUS + 12'(4 * n), 32'h333, conn_cfg_value(n) | 32'h2, "CONN_STATUS");
    reg_write(REG_IRQ_ENABLE, 32'h08);
    if (ahb_irq !== 1'b0) bench_error("ahb_irq high with IRQ_STATUS clear");
    reg_write(REG_LINK_RESET, 32'h0C);
    core_wait(300);
    reg_expect(REG_LINK_STATUS, 32'h00FF_00FF, 32'h00F3_00F3, "LINK_STATUS with lanes 2 and 3 in link reset");
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h0C, "IRQ_STATUS after link reset of lanes 2 and 3");
    if (ahb_irq !== 1'b1) bench_error("ahb_irq low with lane 3 pending and enabled");
    reg_write(REG_IRQ_STATUS, 32'h04);
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h08, "IRQ_STATUS after clearing lane 2");
    reg_write(REG_IRQ_ENABLE, 32'h04);
    @(posedge fab_clk);
    if (ahb_irq !== 1'b0) bench_error("ahb_irq high with only a disabled lane pending");
    reg_write(REG_IRQ_STATUS, 32'h00);
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h08, "IRQ_STATUS after writing zero");
    reg_write(REG_LINK_RESET, 32'h0);
    wait_links('1, 20000);
    reg_write(REG_IRQ_STATUS, 32'hFF);
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h00, "IRQ_STATUS after clearing all");

    // counters stay still on a clean line, and frames pass
    read_counters(1'b0);
    for (int n = 0; n < CONNS; n++) begin
      conn_frames_left[n] = 2;
      conn_sending[n] = 1'b1;
    end
    drain(20000);
    read_counters(1'b1);
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 6; k++) expect_count(l, k, 0, 0, "clean line");
    end

    // a beat held at an ingress port keeps its own connection busy and no other
    begin
      int held [CHANNELS] = '{12, 6, 0, 15};
      longint start;
      bit waiting;
      for (int c = 0; c < CHANNELS; c++) begin
        in_hold_low[c] = 1'b1;
        conn_frames_left[held[c]] = 1;
        conn_sending[held[c]] = 1'b1;
      end
      start = cycle;
      do begin
        core_wait(16);
        waiting = 1'b0;
        for (int c = 0; c < CHANNELS; c++) if (in_valid[c] !== 1'b1 || in_conn[c] !== 4'(held[c])) waiting = 1'b1;
      end while (waiting && cycle - start < 4000);
      if (waiting) bench_error("the held frames never reached the ingress ports");
      for (int n = 0; n < CONNS; n++) begin
        bit busy;
        busy = (n == held[0] || n == held[1] || n == held[2] || n == held[3]);
        reg_expect(REG_CONN_STATUS + 12'(4 * n), 32'h2, busy ? 32'h0 : 32'h2, "CONN_STATUS idle with beats held at the ingress ports");
      end
      for (int c = 0; c < CHANNELS; c++) in_hold_low[c] = 1'b0;
      drain(20000);
    end
    expect_all_delivered();
  endtask

  task automatic run_wide();
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 90;
      in_ready_pct[c] = 85;
    end
    for (int n = 0; n < CONNS; n++) begin
      conn_enabled[n] = 1'b0;
      conn_channel[n] = 0;
    end
    // connection 0 over eight lanes, 1 over two, 9 over four, 5 and 7 alone
    conn_enabled[0] = 1'b1;
    conn_width[0] = 3;
    conn_channel[0] = 0;
    conn_enabled[1] = 1'b1;
    conn_width[1] = 1;
    conn_channel[1] = 1;
    conn_enabled[9] = 1'b1;
    conn_width[9] = 2;
    conn_channel[9] = 2;
    conn_enabled[5] = 1'b1;
    conn_channel[5] = 3;
    conn_enabled[7] = 1'b1;
    conn_channel[7] = 3;
    set_routes();
    min_frames = 50;
    power_on_reset();
    write_table();
    for (int n = 0; n < CONNS; n++) begin
      if (conn_enabled[n]) wait_conn_status(n, 32'h333, conn_cfg_value(n) | 32'h2, 500);
    end
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(1500);

    // a member with its own entry enabled is still treated as disabled
    conn_enabled[2] = 1'b1;
    reg_write(REG_CONN_CFG + 12'h08, conn_cfg_value(2));
    core_wait(100);
    reg_expect(REG_CONN_STATUS + 12'h08, 32'h1, 32'h0, "CONN_STATUS of a member that its group took over");
    conn_fate[2] = FATE_NEVER;
    conn_frames_left[2] = 2;
    conn_sending[2] = 1'b1;
    core_wait(3000);
    if (conn_frames_left[2] != 0) bench_error("frames of a wide-port member were not taken");
    conn_sending[2] = 1'b0;
    conn_enabled[2] = 1'b0;
    drain(30000);
    for (int l = 0; l < LANES; l++) begin
      if (tx_data_packets[l][0] == 0) bench_error($sformatf("wide port of connection 0 never used lane %0d", l));
      if (tx_data_packets[l][1] == 0) bench_error($sformatf("slot 1 of lane %0d carried no DATA packet", l));
    end
    expect_all_delivered();
  endtask

  // Lane 2 slot 0 holds a whole 256-dword frame, 16 accepted packets, while its ingress channel
  // is held. The next DATA packet of slot 1 on the line is rewritten into one for slot 0 with the
  // next sequence number and a wrong packet CRC, as a header damaged on the line can be.
  task automatic run_full_buffer();
    int lane;
    int held;
    int first_seq;
    longint start;
    lane = 2;
    held = 2 * lane;
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) ch_valid_pct[c] = 90;
    min_frames = 8;
    power_on_reset();
    write_table();
    conn_lengths[held] = '{40, 263, 256};
    conn_frames_left[held] = 3;
    conn_sending[held] = 1'b1;
    conn_sending[held + 1] = 1'b1;
    wait_links('1, 30000);
    while (conn_frames_left[held] != 0 || conn_open[held]) @(negedge core_clk);
    core_wait(400);
    read_counters(1'b0);

    // one frame of exactly 16 packets into a receive buffer that cannot drain
    in_hold_low[conn_channel[held]] = 1'b1;
    first_seq = seq_next[lane][0];
    conn_lengths[held].push_back(256);
    conn_frames_left[held] = 1;
    start = cycle;
    while (ack_seen[lane][0] != 5'(first_seq + 16) && cycle - start < 6000) @(negedge core_clk);
    if (ack_seen[lane][0] != 5'(first_seq + 16))
      bench_error($sformatf("lane %0d acknowledged slot 0 up to %0d, not the 16 packets of the held frame from %0d",
                            lane, ack_seen[lane][0], first_seq));
    if (seq_next[lane][0] != ((first_seq + 16) & 31))
      bench_error($sformatf("bench: lane %0d sent slot 0 up to seq %0d, not 16 packets from %0d", lane, seq_next[lane][0], first_seq));
    if (in_valid[conn_channel[held]] !== 1'b1 || in_conn[conn_channel[held]] !== 4'(held))
      bench_error("bench: the held frame's first beat is not waiting at its ingress port");

    // the damaged packet, then the transport takes the frame
    forge_slot[lane] = 0;
    forge_seq[lane] = (first_seq + 16) & 31;
    forge_state[lane] = FORGE_ARMED;
    start = cycle;
    while (forge_state[lane] != FORGE_DONE && cycle - start < 3000) @(negedge core_clk);
    if (forge_state[lane] != FORGE_DONE) bench_error($sformatf("bench: no DATA packet of slot 1 on lane %0d to rewrite", lane));
    core_wait(400);
    read_counters(1'b1);
    expect_count(lane, 2, 1, 1, "packet CRC errors from the rewritten header");
    expect_count(lane, 1, 0, 0, "uncorrectable");
    in_hold_low[conn_channel[held]] = 1'b0;
    drain(20000);
    if (frames_checked[held] != 4) bench_error($sformatf("connection %0d delivered %0d frames, not 4", held, frames_checked[held]));
    expect_all_delivered();
  endtask

  // Lanes 0, 2, 4 and 5 send short frames to lanes 1, 3, 6 and 7, whose connections are
  // disabled and are moved between ingress channels while the frames arrive. Connection 12 also
  // takes lane-slot 14 into a wide port and gives it back. The transport takes ingress beats in
  // 5 to 20% of cycles, so that the last beat of a frame often leaves just as the next arrives.
  task automatic run_channel_change();
    int receivers [7] = '{2, 3, 6, 7, 12, 13, 14};
    int n;
    int target;
    int old_channel;
    longint start;
    bit waiting;
    loopback_setup();
    lane_dst[0] = 1;
    lane_dst[1] = 0;
    lane_dst[2] = 3;
    lane_dst[3] = 2;
    lane_dst[4] = 6;
    lane_dst[6] = 4;
    lane_dst[5] = 7;
    lane_dst[7] = 5;
    for (int k = 0; k < CONNS; k++) begin
      conn_enabled[k] = (k / 2 == 0 || k / 2 == 2 || k / 2 == 4 || k / 2 == 5);
      conn_channel[k] = conn_enabled[k] ? k % 2 : rand_range(0, 3);
    end
    conn_channel[15] = 2;
    conn_long_pct = 0;
    conn_max_length = 9;
    set_routes();
    label_check = 1'b1;
    min_frames = 400;
    power_on_reset();
    write_table();
    traffic(1'b1);
    conn_sending[11] = 1'b0;
    wait_links('1, 30000);
    core_wait(500);

    // channel and width changes while frames arrive
    start = cycle;
    while (cycle - start < 12000) begin
      core_wait(rand_range(0, 30));
      for (int c = 0; c < CHANNELS; c++) in_ready_pct[c] = rand_range(5, 20);
      n = receivers[rand32() % 7];
      if (n == 12 && chance(40)) begin
        if (rx_channel_alt[12] >= 0 || rx_channel_alt[14] >= 0 || slot_label_alt[14] >= 0) continue;
        conn_width[12] = 1 - conn_width[12];
        slot_label_alt[14] = slot_label[14];
        slot_label[14] = conn_width[12] ? 12 : 14;
      end else begin
        if (rx_channel_alt[n] >= 0 || (n == 14 && conn_width[12] != 0) || ((n == 12 || n == 14) && slot_label_alt[14] >= 0)) continue;
        target = (conn_channel[n] + rand_range(1, 3)) % CHANNELS;
        rx_channel_alt[n] = conn_channel[n];
        rx_channel[n] = target;
        conn_channel[n] = target;
      end
      reg_write(REG_CONN_CFG + 12'(4 * n), conn_cfg_value(n));
    end

    // The receive buffers may stay full at these rates, so the last changes wait for a transport
    // that takes every beat
    for (int c = 0; c < CHANNELS; c++) in_ready_pct[c] = 100;
    start = cycle;
    do begin
      core_wait(50);
      waiting = slot_label_alt[14] >= 0;
      foreach (receivers[i]) if (rx_channel_alt[receivers[i]] >= 0) waiting = 1'b1;
    end while (waiting && cycle - start < 3000);
    if (slot_label_alt[14] >= 0) bench_error($sformatf("lane-slot 14 still delivers as connection %0d after a width change of connection 12", slot_label_alt[14]));
    foreach (receivers[i]) begin
      if (rx_channel_alt[receivers[i]] >= 0)
        bench_error($sformatf("connection %0d still delivers on channel %0d after a move to channel %0d",
                              receivers[i], rx_channel_alt[receivers[i]], rx_channel[receivers[i]]));
    end
    foreach (receivers[i]) wait_conn_status(receivers[i], 32'h333, conn_cfg_value(receivers[i]) | 32'h2, 2000);

    // Egress. Connection 15 receives nothing. A discarded frame whose last slot starts at its
    // eof keeps it busy while a move is requested, and the next frame starts in the cycle after
    // that frame's last credit, when the move could first be applied.
    conn_fate[15] = FATE_NEVER;
    for (int trial = 0; trial < 6; trial++) begin
      old_channel = conn_channel[15];
      target = 5 - old_channel;
      conn_lengths[15].push_back(241);
      conn_frames_left[15] = 1;
      conn_sending[15] = 1'b1;
      while (!(conn_open[15] && conn_beat[15] >= 8)) @(negedge core_clk);
      trigger_conn = 15;
      trigger_channel = old_channel;
      trigger_cycle = -1;
      reg_write(REG_CONN_CFG + 12'h3C, 32'(target << 4));
      start = cycle;
      while (trigger_cycle < 0 && cycle - start < 2000) @(negedge core_clk);
      if (trigger_cycle < 0) bench_error("bench: no frame of connection 15 followed the last credit of the one before");
      wait_conn_status(15, 32'h33, 32'(target << 4) | 32'h2, 3000);
      trigger_conn = -1;
      trigger_channel = -1;
      conn_sending[15] = 1'b0;
      conn_channel[15] = target;
      rx_channel[15] = target;
    end
    frames_sent[15] = 0;
    if (trigger_hits != trigger_fired)
      bench_error($sformatf("bench: %0d of %0d egress frames were taken in the cycle after the last credit", trigger_hits, trigger_fired));

    // Fabric reset while frames wait in the receive buffers, which returns every entry to
    // channel 0 and width 1 as each connection becomes idle
    for (int c = 0; c < CHANNELS; c++) in_ready_pct[c] = 5;
    core_wait(1200);
    traffic(1'b0);
    for (int k = 0; k < CONNS; k++) begin
      if (conn_enabled[k]) continue;
      rx_channel_alt[k] = rx_channel[k];
      rx_channel[k] = 0;
    end
    if (conn_width[12] != 0) begin
      slot_label_alt[14] = 12;
      slot_label[14] = 14;
    end
    @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b0;
    repeat (6) @(posedge fab_clk);
    #0.3;
    fab_rst_n = 1'b1;
    for (int step = 0; step < 20; step++) begin
      for (int c = 0; c < CHANNELS; c++) in_ready_pct[c] = rand_range(5, 20);
      core_wait(100);
    end
    for (int c = 0; c < CHANNELS; c++) in_ready_pct[c] = 100;
    drain(30000);
    for (int k = 0; k < CONNS; k++) wait_conn_status(k, 32'h333, 32'h2, 3000);
    expect_all_delivered();
    $display("channel_change: %0d changes applied with frames arriving, %0d frames on a new channel, %0d of them within 10 cycles of the frame before, the closest after %0d",
             changes_applied, switches_seen, switches_close, switch_gap_min);
    $display("channel_change: %0d egress frames started in the cycle after the last credit of a connection whose move waited", trigger_hits);
  endtask

  // Connections 15 and 14, both on lane 7, move to another egress channel while the transport
  // goes on sending them on the new one. Frames sent while the change waits are discarded, with
  // their credits on the old channel. A first beat is then offered in the cycle after the last
  // credit comes home, or up to eight cycles later in further tries, each followed by frames back
  // to back, so that frames start on both sides of the change. The first two moves have their two
  // channels to themselves, and the last two share them with every other connection.
  task automatic run_credit_channel();
    int movers [4] = '{15, 14, 15, 14};
    int targets [4] = '{1, 2, 0, 3};
    int delays [6] = '{0, 1, 2, 3, 5, 8};
    int tries [$];
    int n;
    int k;
    int offered;
    int close_starts;
    longint start;
    loopback_setup();
    conn_channel[14] = 0;
    conn_channel[15] = 3;
    set_routes();
    min_frames = 100;
    close_starts = 0;
    power_on_reset();
    write_table();
    conn_sending[14] = 1'b1;
    conn_sending[15] = 1'b1;
    wait_links('1, 30000);
    core_wait(600);

    for (int trial = 0; trial < 4; trial++) begin
      n = movers[trial];

      // every connection sends for the last two moves
      if (trial == 2) begin
        traffic(1'b1);
        for (int c = 0; c < CHANNELS; c++) begin
          ch_valid_pct[c] = 85;
          in_ready_pct[c] = 90;
        end
        core_wait(800);
      end

      // request between frames, with credits still owed on the old channel
      conn_frames_left[n] = -1;
      conn_sending[n] = 1'b1;
      start = cycle;
      while (!(conn_open[n] && conn_credit[n] < conn_credit_max[n] - 4) && cycle - start < 4000) @(negedge core_clk);
      conn_sending[n] = 1'b0;
      while (conn_open[n]) @(negedge core_clk);
      move_begin(n, targets[trial]);
      conn_lengths[n].delete();
      conn_lengths[n].push_back(rand_range(7, 263));
      conn_lengths[n].push_back(241);
      conn_frames_left[n] = 2;
      conn_sending[n] = 1'b1;
      reg_write(REG_CONN_CFG + 12'(4 * n), conn_cfg_value(n));

      // tries until a frame has started after the change
      tries.delete();
      for (int attempt = 0; attempt < 6; attempt++) begin
        start = cycle;
        while (!(conn_frames_left[n] == 1 && conn_open[n] && conn_beat[n] >= 8) && cycle - start < 8000) @(negedge core_clk);
        if (!move_open[n] || move_split[n] >= 0) break;
        conn_sending[n] = 1'b0;
        conn_lengths[n] = '{49, 81, 240, rand_range(7, 263), 241};
        trigger_delay = delays[attempt];
        trigger_home = -1;
        trigger_cycle = -1;
        trigger_channel = targets[trial];
        trigger_conn = n;
        start = cycle;
        while (trigger_cycle < 0 && cycle - start < 4000) @(negedge core_clk);
        trigger_conn = -1;
        trigger_channel = -1;
        if (trigger_cycle < 0) begin
          bench_error($sformatf("bench: no frame of connection %0d followed its last credit", n));
          break;
        end
        tries.push_back(conn_serial[n] - 1 - move_first[n]);
        conn_frames_left[n] = 5;
        conn_sending[n] = 1'b1;
      end
      start = cycle;
      while (!(conn_frames_left[n] == 0 && !conn_open[n]) && cycle - start < 8000) @(negedge core_clk);
      conn_sending[n] = 1'b0;

      // A change that waited for the transport to stop is placed by two frames sent once
      // CONN_STATUS shows it.
      if (move_open[n] && move_split[n] < 0) begin
        wait_conn_status(n, 32'h31, conn_cfg_value(n), 3000);
        conn_frames_left[n] = 2;
        conn_sending[n] = 1'b1;
      end
      start = cycle;
      while (move_open[n] && cycle - start < 6000) @(negedge core_clk);
      if (move_open[n]) begin
        bench_error($sformatf("the move of connection %0d to channel %0d was never placed among its frames", n, targets[trial]));
        break;
      end
      move_check_pause(n);
      wait_conn_status(n, 32'h31, conn_cfg_value(n), 2000);

      // where the change fell
      k = move_split[n];
      offered = -1;
      foreach (tries[i]) if (tries[i] == k) offered = delays[i];
      if (move_sof[n][k] - move_pause[n][k] <= 4) close_starts++;
      $display("credit_channel: connection %0d moved from channel %0d to %0d after %0d discarded frames in %0d tries; the next frame, %s, was taken %0d cycles after the ports were held",
               n, moved_from[n], targets[trial], k, tries.size(),
               offered < 0 ? "sent back to back" : $sformatf("offered %0d cycles after the last credit", offered),
               move_sof[n][k] - move_pause[n][k]);
      conn_frames_left[n] = -1;
      conn_sending[n] = 1'b1;
      core_wait(400);
    end
    drain(20000);
    expect_all_delivered();
    if (close_starts == 0) bench_error("bench: no frame started within 4 cycles of a change");
  endtask

  // Lane 2 loses exactly 150 bits and lane 5 gets 150 more, so that every sync header stays
  // valid and every codeword pairs block B of one with block A of the next. Every lane then
  // takes a burst of 31 uncorrectable codewords on a good phase.
  task automatic run_block_slip();
    logic [31:0] data;
    longint start;
    longint bound;
    int slipped [2] = '{2, 5};
    bit kept;
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 90;
      in_ready_pct[c] = 90;
    end
    min_frames = 100;
    power_on_reset();
    write_table();
    reg_write(REG_REPLAY_TIMEOUT, 32'h100);
    reg_write(REG_IRQ_ENABLE, 32'hFF);
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(1000);
    read_counters(1'b0);
    for (int l = 0; l < LANES; l++) begin
      init_watch_from[l] = cycle;
      init_watch_count[l] = 0;
    end

    // The phase is searched again after 32 uncorrectable codewords and found within four more,
    // 36 codewords of 18.8 cycles at the 24G rate. The lost packets are then resent within the
    // replay timeout, and acknowledged after a trip through the line and back.
    slip_drop[2] = 4;
    slip_shift[2] = 10;
    if (rx_shift[5] > 10) begin
      slip_insert[5] = 4;
      slip_shift[5] = -10;
    end else begin
      slip_insert[5] = 3;
      slip_shift[5] = 30;
    end
    start = cycle;
    bound = (36 * 300 * 188) / (75 * 40) + 256 + 400;
    kept = 1'b1;
    while (cycle - start < bound) begin
      reg_read(REG_LINK_STATUS, data);
      if (kept && (data[2] !== 1'b1 || data[5] !== 1'b1 || data[18] !== 1'b1 || data[21] !== 1'b1)) begin
        bench_error($sformatf("LINK_STATUS 0x%08h after a slip of one block on lanes 2 and 5", data));
        kept = 1'b0;
      end
    end
    foreach (slipped[i]) begin
      if (ack_change_cycle[slipped[i]] < start + 300)
        bench_error($sformatf("lane %0d accepted no packet in the %0d cycles after a slip of one block (last ack change at cycle %0d, slip at %0d)",
                              slipped[i], bound, ack_change_cycle[slipped[i]], start));
    end
    core_wait(500);
    read_counters(1'b1);
    for (int l = 0; l < LANES; l++) begin
      if (l == 2 || l == 5) expect_count(l, 1, 32, 33, "uncorrectable after a slip of one block");
      else expect_count(l, 1, 0, 0, "uncorrectable");
    end

    // burst shorter than the run that starts a new search, on every lane at once
    read_counters(1'b0);
    for (int l = 0; l < LANES; l++) kill_run(l, 31);
    start = cycle;
    while (cycle - start < 1500) begin
      reg_read(REG_LINK_STATUS, data);
      if (kept && (data[LANES-1:0] !== '1 || data[16 +: LANES] !== '1)) begin
        bench_error($sformatf("LINK_STATUS 0x%08h after 31 uncorrectable codewords on every lane", data));
        kept = 1'b0;
      end
    end
    read_counters(1'b1);
    for (int l = 0; l < LANES; l++) expect_count(l, 1, 31, 31, "uncorrectable in a burst of 31");
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS: no lane left READY");
    for (int l = 0; l < LANES; l++) begin
      if (init_watch_count[l] != 0) bench_error($sformatf("lane %0d sent %0d INITs while every link stayed READY", l, init_watch_count[l]));
    end
    drain(30000);
    expect_all_delivered();
  endtask

  // Every lane takes one codeword with three symbol errors that look like one error in S0 to S2,
  // under traffic on a READY link. It must be counted uncorrectable and its packets resent.
  task automatic run_three_errors();
    logic [31:0] data;
    loopback_setup();
    for (int c = 0; c < CHANNELS; c++) begin
      ch_valid_pct[c] = 90;
      in_ready_pct[c] = 90;
    end
    min_frames = 40;
    power_on_reset();
    write_table();
    reg_write(REG_REPLAY_TIMEOUT, 32'h100);
    traffic(1'b1);
    wait_links('1, 30000);
    core_wait(300);
    read_counters(1'b0);

    for (int l = 0; l < LANES; l++) inject_false_single(l);
    core_wait(400);
    read_counters(1'b1);
    for (int l = 0; l < LANES; l++) begin
      expect_count(l, 0, 0, 0, "corrected, after three symbol errors");
      expect_count(l, 1, 1, 1, "uncorrectable, after three symbol errors");
    end
    reg_read(REG_LINK_STATUS, data);
    if (data[LANES-1:0] !== '1 || data[16 +: LANES] !== '1)
      bench_error($sformatf("LINK_STATUS 0x%08h after three symbol errors on every lane", data));
    reg_expect(REG_IRQ_STATUS, 32'hFF, 32'h0, "IRQ_STATUS: no lane left READY");
    drain(20000);
    expect_all_delivered();
  endtask

  // STATE OF ONE TEST
  // Every test starts from the same state and a seed of its own name, so that it runs alike
  // alone or in a list.
  task automatic bench_init(string name);
    bench_live = 1'b0;
    test_name = name;
    rng = {32'h9E3779B9, seed} ^ 64'h2545F4914F6CDD1D;
    for (int i = 0; i < test_name.len(); i++) rng = (rng ^ 64'(test_name[i])) * 64'h100000001B3;
    if (rng == 0) rng = 1;
    watchdog_cycles = cycle + 150000;
    min_frames = 0;
    core_was_up = 1'b0;
    conn_long_pct = 30;
    conn_max_length = 263;
    label_check = 1'b0;
    changes_applied = 0;
    switches_seen = 0;
    switches_close = 0;
    switch_gap_min = -1;
    trigger_conn = -1;
    trigger_channel = -1;
    trigger_delay = 0;
    trigger_home = -1;
    trigger_cycle = -1;
    trigger_fired = 0;
    pause_last = -1;
    trigger_hits = 0;

    // quiet inputs
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sd_tx_strobe = '0;
    sd_rx_strobe = '0;
    sd_rx_data = '0;
    eg_valid = '0;
    eg_data = '0;
    eg_conn = '0;
    eg_sof = '0;
    eg_eof = '0;
    eg_half = '0;
    in_ready = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    serdes_on = 1'b0;
    serdes_resume = 0;
    meas_on = 1'b0;
    meas_cycles = 0;
    in_core_reset = 1'b0;
    reset_checks = 1'b0;
    reset_low_cycles = 0;
    frames_cut = 0;
    frames_dropped = 0;
    credit_check = 1'b0;
    lane_held = '0;
    credit_lag_min = 0;
    credit_lag_max = 0;
    status_gap_max = 0;
    status_check = 1'b0;
    status_late_max = 0;
    for (int l = 0; l < LANES; l++) begin
      tx_take[l] = 1'b0;
      tx_live[l] = 1'b0;
      tx_epoch[l] = '0;
      arm_kind[l] = ARM_NONE;
      restart_probe[l] = PROBE_OFF;
      arm_slot[l] = 0;
      arm_fired[l] = 0;
      fixable_left[l] = 0;
      fixable_symbols[l] = 1;
      fixable_gap[l] = 100;
      bad_left[l] = 0;
      bad_gap[l] = 100;
      inject_next[l] = 0;
      ack_seen[l][0] = '0;
      ack_seen[l][1] = '0;
      forge_state[l] = FORGE_OFF;
      slip_drop[l] = 0;
      slip_insert[l] = 0;
      slip_shift[l] = 0;
      tx_data_packets[l][0] = 0;
      tx_data_packets[l][1] = 0;
      tx_status_packets[l] = 0;
      tx_init_packets[l] = 0;
      tx_packets_cut[l] = 0;
      init_watch_from[l] = -1;
      init_watch_count[l] = 0;
      rewind_watch[l] = 1'b0;
      rewinds_seen[l] = 0;
      tx_packet_start[l] = 0;
      tx_packet_new[l] = 1'b0;
      rx_shift[l] = rand_range(1, 149);
      rx_window[l] = '0;
      line_restart(l);
      wire_queue[l].delete();
      ack_change_cycle[l] = -1;
      for (int b = 0; b < 256; b++) tx_busy[l][b] = 1'b0;
    end
    for (int n = 0; n < CONNS; n++) begin
      conn_sending[n] = 1'b0;
      conn_open[n] = 1'b0;
      conn_serial[n] = 0;
      conn_bad_next[n] = 1'b0;
      conn_beat[n] = 0;
      conn_credit[n] = 0;
      frames_sent[n] = 0;
      frames_checked[n] = 0;
      slots_freed[n] = 0;
      rx_open[n] = 1'b0;
      rx_pos[n] = 0;
      rx_channel_alt[n] = -1;
      rx_frame_channel[n] = -1;
      rx_beat_cycle[n] = -1;
      rx_beat_channel[n] = -1;
      rx_eof_cycle[n] = -1;
      rx_last_channel[n] = -1;
      slot_label[n] = n;
      slot_label_alt[n] = -1;
      slot_open[n] = 1'b0;
      slot_open_tag[n] = '0;
      credit_seen_now[n] = 1'b0;
      move_open[n] = 1'b0;
      move_split[n] = -1;
      moved_from[n] = -1;
      conn_lengths[n].delete();
      scoreboard[n].delete();
      for (int c = 0; c < CHANNELS; c++) credit_owed[c][n] = 0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ch_offer[c] = 1'b0;
      ch_stray[c] = 1'b0;
      stray_conn[c] = -1;
      ch_conn[c] = 0;
      ch_stalls[c] = 0;
      in_stalled[c] = 1'b0;
      in_valid_since[c] = -1;
    end
    loopback_setup();

    core_wait(4);
  endtask

  // Ends one test of the list
  function automatic void test_done();
    $display("test %s: frames checked %0d, cut by a flush %0d, dropped whole %0d", test_name, total_checked(), frames_cut, frames_dropped);
    if (errors == 0 && total_checked() < min_frames)
      bench_error($sformatf("test %s checked only %0d frames, %0d at least are needed", test_name, total_checked(), min_frames));
  endfunction

  // MAIN SEQUENCE
  initial begin
    string list;
    string tests [$];
    int from;
    cycle = 0;
    errors = 0;
    fail_cycle = 0;
    bench_live = 1'b0;
    outputs_checked = 1'b0;
    run_done = 1'b0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    make_patterns();
    rs_gen = rs_generator();
    gf_tables();

    // tests in a comma list run one after another, each from a power-on reset
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
    foreach (tests[t]) begin
      bench_init(tests[t]);
      case (test_name)
        "workload":       run_workload();
        "core_reset":     run_core_reset();
        "fab_reset":      run_fab_reset();
        "link_reset":     run_link_reset();
        "errors":         run_errors();
        "lengths":        run_lengths();
        "arbitration":    run_arbitration();
        "remap":          run_remap();
        "registers":      run_registers();
        "wide":           run_wide();
        "replay":         run_replay();
        "full_buffer":    run_full_buffer();
        "channel_change": run_channel_change();
        "credit_channel": run_credit_channel();
        "block_slip":     run_block_slip();
        "three_errors":   run_three_errors();
        default:          bench_error($sformatf("unknown test %s", test_name));
      endcase
      test_done();
    end

    // the clock process ends the run, since a read here of what the runs set can be stale in Verilator
    run_done = 1'b1;
  end

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    period_ps = int'(period_ns * 1000.0);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    core_clk = 1'b0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    #0.37;
    forever #1.25 fab_clk = ~fab_clk;
  end

endmodule
