// Egress intake that writes each beat into its slot's transmit buffer and closes packet slots.
module lane_eg (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // EGRESS BEATS FROM THE TOP
  input  wire [63:0] eg_data,
  input  wire        eg_slot,
  input  wire        eg_sof,
  input  wire        eg_eof,
  input  wire        eg_half,
  input  wire        eg_valid,

  input  wire        link_flush,

  // TRANSMIT BUFFER WRITE
  output reg         fill_en,
  output reg         fill_slot,
  output reg  [6:0]  fill_addr,
  output reg  [63:0] fill_data,
  output reg         fill_done,           // last word of a packet slot
  output reg  [3:0]  fill_count,
  output reg         fill_sof,
  output reg         fill_eof,
  output reg  [1:0]  discard_credit
);

  // INPUT REGISTERS
  reg        beat_valid;
  reg [63:0] beat_data;
  reg        beat_slot;
  reg        beat_sof;
  reg        beat_eof;
  reg        beat_half;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= eg_valid;
    end
  end

  wire beat_clk;
  wire fill_clk;

  clock_gate u_beat_gate (
    .clk         (core_clk),
    .enable      (eg_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data <= eg_data;
    beat_slot <= eg_slot;
    beat_sof  <= eg_sof;
    beat_eof  <= eg_eof;
    beat_half <= eg_half;
  end

  // PER-SLOT FILL STATE
  reg [5:0] position;                     // beat within the packet slot, 3 bits a slot
  reg [7:0] index;                        // packet slot being filled, 4 bits a slot
  reg [1:0] open;                         // a frame is open
  reg [1:0] first;                        // the packet slot holds the frame's first dword
  reg [1:0] discard;                      // dropping beats up to eof after a flush

  wire       hit0 = beat_valid & ~beat_slot;
  wire       hit1 = beat_valid & beat_slot;
  wire [1:0] hit  = {hit1, hit0};
  wire [1:0] drop = discard | {2{link_flush}};

  wire [2:0] beat_position = beat_slot ? position[5:3] : position[2:0];
  wire [3:0] beat_index    = beat_slot ? index[7:4] : index[3:0];
  wire       beat_first    = beat_slot ? first[1] : first[0];
  wire       beat_drop     = beat_slot ? drop[1] : drop[0];
  wire       beat_last     = beat_eof | (beat_position == 3'd7);

  integer s;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      position       <= 6'd0;
      index          <= 8'd0;
      open           <= 2'b00;
      first          <= 2'b00;
      discard        <= 2'b00;
      discard_credit <= 2'b00;
    end else begin
      for (s = 0; s < 2; s = s + 1) begin

        // Credit for a partly filled slot when the flush catches it, then one
        // at each discarded beat that would have started a slot.
        discard_credit[s] <= (link_flush & ~discard[s] & (position[3*s +: 3] != 3'd0))
                           | (hit[s] & drop[s] & (position[3*s +: 3] == 3'd0));

        if (hit[s]) begin
          position[3*s +: 3] <= beat_eof ? 3'd0 : position[3*s +: 3] + 3'd1;
          open[s]            <= ~beat_eof;
          first[s]           <= (beat_sof | first[s]) & ~beat_last;
          if (!drop[s] && beat_last) begin
            index[4*s +: 4] <= index[4*s +: 4] + 4'd1;
          end
        end

        if (hit[s] && beat_eof) begin
          discard[s] <= 1'b0;
        end else if (link_flush && (open[s] || hit[s])) begin
          discard[s] <= 1'b1;
        end

        if (link_flush) begin
          index[4*s +: 4] <= 4'd0;
        end
      end
    end
  end

  // BUFFER WRITE
  always @(posedge core_clk) begin
    if (!rst_n) begin
      fill_en   <= 1'b0;
      fill_done <= 1'b0;
    end else begin
      fill_en   <= beat_valid & ~beat_drop;
      fill_done <= beat_valid & ~beat_drop & beat_last;
    end
  end

  clock_gate u_fill_gate (
    .clk         (core_clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always @(posedge fill_clk) begin
    fill_slot  <= beat_slot;
    fill_addr  <= {beat_index, beat_position};
    fill_data  <= beat_data;
    fill_count <= beat_eof ? {beat_position, ~beat_half} : 4'd15;
    fill_sof   <= beat_sof | beat_first;
    fill_eof   <= beat_eof;
  end

endmodule
