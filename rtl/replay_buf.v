// Transmit buffer and replay store of both slots, with packet descriptors and credit return.
module replay_buf (
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // FILL FROM LANE_EG
  input  wire        fill_en,
  input  wire        fill_slot,
  input  wire [6:0]  fill_addr,
  input  wire [63:0] fill_data,
  input  wire        fill_done,
  input  wire [3:0]  fill_count,
  input  wire        fill_sof,
  input  wire        fill_eof,
  input  wire [1:0]  discard_credit,

  input  wire        link_flush,
  input  wire [9:0]  ack_ptr,             // oldest unacknowledged packet, 5 bits a slot
  output reg  [9:0]  write_ptr,           // next packet slot to fill, 5 bits a slot

  // READ BY TX_PKT
  input  wire [1:0]  txbuf_rd_en,
  input  wire [6:0]  txbuf_rd_addr,
  output wire [63:0] txbuf_rd_data,
  input  wire        desc_slot,
  input  wire [3:0]  desc_index,
  output wire [3:0]  desc_count,
  output wire        desc_sof,
  output wire        desc_eof,

  output reg  [1:0]  eg_credit
);

  // SRAMS
  wire [63:0] rd_data0;
  wire [63:0] rd_data1;
  reg         rd_slot;

  sram_1r1w_128x64 u_sram0 (
    .clk     (core_clk),
    .wr_en   (fill_en & ~fill_slot),
    .wr_addr (fill_addr),
    .wr_data (fill_data),
    .rd_en   (txbuf_rd_en[0]),
    .rd_addr (txbuf_rd_addr),
    .rd_data (rd_data0)
  );

  sram_1r1w_128x64 u_sram1 (
    .clk     (core_clk),
    .wr_en   (fill_en & fill_slot),
    .wr_addr (fill_addr),
    .wr_data (fill_data),
    .rd_en   (txbuf_rd_en[1]),
    .rd_addr (txbuf_rd_addr),
    .rd_data (rd_data1)
  );

  always @(posedge core_clk) begin
    if (!rst_n) begin
      rd_slot <= 1'b0;
    end else if (txbuf_rd_en != 2'b00) begin
      rd_slot <= txbuf_rd_en[1];
    end
  end

  assign txbuf_rd_data = rd_slot ? rd_data1 : rd_data0;

  // DESCRIPTORS
  reg [5:0] descriptor [0:31];            // {count, sof, eof} at {slot, packet slot}

  wire descriptor_clk;

  clock_gate u_descriptor_gate (
    .clk         (core_clk),
    .enable      (fill_done),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always @(posedge descriptor_clk) begin
    descriptor[{fill_slot, fill_addr[6:3]}] <= {fill_count, fill_sof, fill_eof};
  end

  assign {desc_count, desc_sof, desc_eof} = descriptor[{desc_slot, desc_index}];

  // WRITE POINTERS AND CREDIT RETURN
  reg  [9:0] ack_seen;                    // ack_ptr as last counted
  reg  [9:0] owed;                        // credits not yet pulsed, 5 bits a slot
  wire [1:0] done = {fill_done & fill_slot, fill_done & ~fill_slot};

  integer s;
  integer k;
  reg [9:0] freed;                        // slots freed in this cycle, 5 bits a slot

  // A flush frees every slot from the last counted ack up to the one that
  // closes in this cycle.
  always @(*) begin
    for (s = 0; s < 2; s = s + 1) begin
      if (link_flush) begin
        freed[5*s +: 5] = write_ptr[5*s +: 5] + {4'd0, done[s]} - ack_seen[5*s +: 5];
      end else begin
        freed[5*s +: 5] = ack_ptr[5*s +: 5] - ack_seen[5*s +: 5];
      end
    end
  end

  always @(posedge core_clk) begin
    if (!rst_n) begin
      write_ptr <= 10'd0;
      ack_seen  <= 10'd0;
      owed      <= 10'd0;
      eg_credit <= 2'b00;
    end else begin
      for (k = 0; k < 2; k = k + 1) begin
        owed[5*k +: 5] <= owed[5*k +: 5] + freed[5*k +: 5] + {4'd0, discard_credit[k]}
                        - {4'd0, owed[5*k +: 5] != 5'd0};
        eg_credit[k]   <= owed[5*k +: 5] != 5'd0;

        if (link_flush) begin
          write_ptr[5*k +: 5] <= 5'd0;
          ack_seen[5*k +: 5]  <= 5'd0;
        end else begin
          write_ptr[5*k +: 5] <= write_ptr[5*k +: 5] + {4'd0, done[k]};
          ack_seen[5*k +: 5]  <= ack_ptr[5*k +: 5];
        end
      end
    end
  end

endmodule
