// Free transmit slots of every lane-slot, and the credits owed to the transport by number.
module pm_credit #(
  parameter LANES = 8
) (
  input  wire                 core_clk,
  input  wire                 rst_n,

  // EVENTS
  input  wire [2*LANES-1:0]   eg_credit,      // lane freed a slot, by lane-slot
  input  wire [2*LANES-1:0]   claim,          // a beat took a new slot of the lane-slot
  input  wire [63:0]          discard,        // discarded slot on channel c of number n, bit 16c+n

  // TABLE
  input  wire [8*LANES-1:0]   slot_leader,
  input  wire [4*LANES-1:0]   conn_channel,

  // RESULTS
  output reg  [63:0]          tp_eg_credit,
  output reg  [10*LANES-1:0]  free_slots,     // claims count a cycle late
  output reg  [2*LANES-1:0]   claimed,        // claims of the cycle before
  output wire [2*LANES-1:0]   slot_busy,
  output wire [2*LANES-1:0]   number_busy
);

  localparam N = 2 * LANES;

  reg  [N-1:0]   returned;
  reg  [63:0]    discarded;
  reg  [4*N-1:0] increment;
  reg  [8*N-1:0] pending;

  function [3:0] ones;
    input [N-1:0] bits;
    integer index;
    begin
      ones = 4'd0;
      for (index = 0; index < N; index = index + 1) begin
        ones = ones + bits[index];
      end
    end
  endfunction

  genvar k;
  genvar n;
  genvar c;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      returned  <= {N{1'b0}};
      claimed   <= {N{1'b0}};
      discarded <= 64'd0;
    end else begin
      returned  <= eg_credit;
      claimed   <= claim;
      discarded <= discard;
    end
  end

  // FREE SLOTS PER LANE-SLOT
  // The count takes a claim from its register, which keeps the update off the loop from the
  // count through the steering back to the claims.
  generate
    for (k = 0; k < N; k = k + 1) begin : g_slot
      wire [4:0] free = free_slots[5*k +: 5];

      always @(posedge core_clk) begin
        if (!rst_n) begin
          free_slots[5*k +: 5] <= 5'd16;
        end else if (claimed[k] && !returned[k]) begin
          free_slots[5*k +: 5] <= free - 5'd1;
        end else if (!claimed[k] && returned[k]) begin
          free_slots[5*k +: 5] <= free + 5'd1;
        end
      end

      assign slot_busy[k] = returned[k] || claimed[k] || free != 5'd16;
    end
  endgenerate

  // CREDITS OWED PER NUMBER
  generate
    for (n = 0; n < N; n = n + 1) begin : g_conn
      wire [N-1:0] member;
      wire [3:0]   from_lanes;
      wire [2:0]   from_channels;
      wire [7:0]   owed = pending[8*n +: 8];
      wire         pulse = owed != 8'd0;
      wire [3:0]   count = increment[4*n +: 4];

      for (k = 0; k < N; k = k + 1) begin : g_member
        assign member[k] = slot_leader[4*k +: 4] == n;
      end

      assign from_lanes = ones(returned & member);

      assign from_channels = discarded[n] + discarded[16+n] + discarded[32+n] + discarded[48+n];

      always @(posedge core_clk) begin
        if (!rst_n) begin
          increment[4*n +: 4] <= 4'd0;
          pending[8*n +: 8]   <= 8'd0;
        end else begin
          increment[4*n +: 4] <= from_lanes + from_channels;
          pending[8*n +: 8]   <= owed + count - pulse;
        end
      end

      // A change is applied only while nothing of the number is in flight, so every credit
      // goes to the channel applied when it is returned.
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        always @(posedge core_clk) begin
          if (!rst_n) begin
            tp_eg_credit[16*c+n] <= 1'b0;
          end else begin
            tp_eg_credit[16*c+n] <= pulse && conn_channel[2*n +: 2] == c;
          end
        end
      end

      assign number_busy[n] = pulse || count != 4'd0 || discarded[n] || discarded[16+n] || discarded[32+n] || discarded[48+n];
    end

    // Numbers without a connection get their discard credit back on the channel it came from
    for (n = N; n < 16; n = n + 1) begin : g_unused
      for (c = 0; c < 4; c = c + 1) begin : g_channel
        always @(posedge core_clk) begin
          if (!rst_n) begin
            tp_eg_credit[16*c+n] <= 1'b0;
          end else begin
            tp_eg_credit[16*c+n] <= discarded[16*c+n];
          end
        end
      end
    end
  endgenerate

endmodule
