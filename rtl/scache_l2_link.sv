// L2 link: the banks' write-back and read streams to L2, and L2 responses back to the banks as fill beats
//
// L2 requests wait in a circular buffer of three beats whose head drives l2_req_*. In each cycle one bank may open a
// beat with the first part of a write-back half or with a read request, and one bank may close its beat with the
// second part, so two banks together fill one beat per cycle. Both choices are made a cycle ahead, since wb_ready
// is a flop, with write beats opened ahead of reads. L2 response beats are registered at the port and then booked
// into their bank's S2 slot, while one fill register shared by the banks carries the data.
module scache_l2_link (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0]        bank_wb_valid,
  output logic [7:0]        bank_wb_ready,
  input  logic [7:0]        bank_wb_write,
  input  logic [7:0][30:0]  bank_wb_line,
  input  logic [7:0]        bank_wb_half,
  input  logic [7:0]        bank_wb_part,
  input  logic [7:0][127:0] bank_wb_data,
  input  logic [7:0][15:0]  bank_wb_mask,
  input  logic [7:0][1:0]   bank_wb_entry,

  output logic              l2_req_valid,
  input  logic              l2_req_ready,
  output logic              l2_req_write,
  output logic [34:0]       l2_req_addr,
  output logic [255:0]      l2_req_data,
  output logic [31:0]       l2_req_mask,
  output logic [4:0]        l2_req_id,

  input  logic              l2_rsp_valid,
  output logic              l2_rsp_ready,
  input  logic [4:0]        l2_rsp_id,
  input  logic              l2_rsp_half,
  input  logic [255:0]      l2_rsp_data,

  output logic [7:0]        fill_book,
  output logic [1:0]        fill_entry,
  output logic              fill_half,
  output logic [255:0]      fill_data,

  input  logic              issue_start,
  output logic              line_written,
  output logic              link_empty
);

  // Three beats keep the link busy in every cycle: one at the head, one closing and one opening
  localparam int Depth = 3;

  // Beat buffer state
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;
  logic [Depth-1:0] closed;
  logic [7:0]       open;
  logic [7:0][1:0]  open_beat;
  logic [7:0]       wb_ready_q;
  logic [7:0]       open_grant_q;
  logic [7:0]       close_grant_q;
  logic [1:0]       close_beat_q;

  assign bank_wb_ready = wb_ready_q;

  // Transfers at the coming edge
  logic [7:0] transfer;
  logic [7:0] first_part;
  logic [7:0] second_part;
  logic       opening;
  logic       closing;
  logic       popping;
  logic [2:0] count_after;
  logic [7:0] open_after;

  always_comb begin
    transfer = bank_wb_valid & wb_ready_q;
    first_part = transfer & bank_wb_write & ~bank_wb_part;
    second_part = transfer & bank_wb_write & bank_wb_part;
    opening = |(transfer & open_grant_q);
    closing = |(transfer & close_grant_q);
    popping = l2_req_valid & l2_req_ready;
    count_after = count + {2'd0, opening} - {2'd0, popping};
    open_after = (open & ~second_part) | first_part;
  end

  // Grants for the edge after
  // A bank whose transfer is taken at the coming edge shows its next one only after that edge, so it waits a
  // cycle. A new beat is opened only if the buffer has room for it even when L2 takes nothing meanwhile.
  logic [7:0] starts;
  logic [7:0] write_starts;
  logic [7:0] open_request;
  logic [7:0] open_pick;
  logic [2:0] open_pick_index;
  logic [2:0] open_last;
  logic [7:0] close_pick;
  logic [2:0] close_pick_index;
  logic [2:0] close_last;

  always_comb begin
    starts = bank_wb_valid & ~wb_ready_q & ~open;
    write_starts = starts & bank_wb_write;
    if (count_after == 3'(Depth)) begin
      open_request = 8'd0;
    end else if (write_starts != 8'd0) begin
      open_request = write_starts;
    end else begin
      open_request = starts;
    end
  end

  scache_round_robin #(
    .WIDTH (8)
  ) u_open_pick (
    .request    (open_request),
    .last       (open_last),
    .pick       (open_pick),
    .pick_index (open_pick_index)
  );

  scache_round_robin #(
    .WIDTH (8)
  ) u_close_pick (
    .request    (open_after),
    .last       (close_last),
    .pick       (close_pick),
    .pick_index (close_pick_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_ready_q <= 8'd0;
      open_grant_q <= 8'd0;
      close_grant_q <= 8'd0;
      close_beat_q <= 2'd0;
      open_last <= 3'd7;
      close_last <= 3'd7;
    end else begin
      wb_ready_q <= open_pick | close_pick;
      open_grant_q <= open_pick;
      close_grant_q <= close_pick;
      if (first_part[close_pick_index]) begin
        close_beat_q <= tail;
      end else begin
        close_beat_q <= open_beat[close_pick_index];
      end
      if (open_pick != 8'd0) begin
        open_last <= open_pick_index;
      end
      if (close_pick != 8'd0) begin
        close_last <= close_pick_index;
      end
    end
  end

  // Buffer pointers and per-bank beat in progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
      open <= 8'd0;
    end else begin
      count <= count_after;
      if (opening) begin
        tail <= (tail == 2'(Depth - 1)) ? 2'd0 : tail + 2'd1;
      end
      if (popping) begin
        head <= (head == 2'(Depth - 1)) ? 2'd0 : head + 2'd1;
      end
      open <= open_after;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (first_part[bank]) begin
        open_beat[bank] <= tail;
      end
    end
  end

  // Parts on their way in
  logic         in_write;
  logic         in_half;
  logic [30:0]  in_line;
  logic [1:0]   in_entry;
  logic [127:0] in_low_data;
  logic [15:0]  in_low_mask;
  logic [127:0] in_high_data;
  logic [15:0]  in_high_mask;

  always_comb begin
    in_write = 1'b0;
    in_half = 1'b0;
    in_line = '0;
    in_entry = '0;
    in_low_data = '0;
    in_low_mask = '0;
    in_high_data = '0;
    in_high_mask = '0;
    for (int bank = 0; bank < 8; bank++) begin
      in_write = in_write | (bank_wb_write[bank] & open_grant_q[bank]);
      in_half = in_half | (bank_wb_half[bank] & open_grant_q[bank]);
      in_line = in_line | (bank_wb_line[bank] & {31{open_grant_q[bank]}});
      in_entry = in_entry | (bank_wb_entry[bank] & {2{open_grant_q[bank]}});
      in_low_data = in_low_data | (bank_wb_data[bank] & {128{open_grant_q[bank]}});
      in_low_mask = in_low_mask | (bank_wb_mask[bank] & {16{open_grant_q[bank]}});
      in_high_data = in_high_data | (bank_wb_data[bank] & {128{close_grant_q[bank]}});
      in_high_mask = in_high_mask | (bank_wb_mask[bank] & {16{close_grant_q[bank]}});
    end
  end

  // Beats
  logic [Depth-1:0]        beat_write;
  logic [Depth-1:0]        beat_half;
  logic [Depth-1:0][30:0]  beat_line;
  logic [Depth-1:0][2:0]   beat_bank;
  logic [Depth-1:0][1:0]   beat_entry;
  logic [Depth-1:0][127:0] beat_low_data;
  logic [Depth-1:0][15:0]  beat_low_mask;
  logic [Depth-1:0][127:0] beat_high_data;
  logic [Depth-1:0][15:0]  beat_high_mask;
  logic [2:0]              in_bank;

  always_comb begin
    in_bank = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (open_grant_q[bank]) begin
        in_bank = 3'(bank);
      end
    end
  end

  for (genvar beat = 0; beat < Depth; beat++) begin : gen_beat
    logic         load_low;
    logic         load_high;
    logic         low_clk;
    logic         high_clk;
    logic         write_q;
    logic         half_q;
    logic [30:0]  line_q;
    logic [2:0]   bank_q;
    logic [1:0]   entry_q;
    logic [127:0] low_data_q;
    logic [15:0]  low_mask_q;
    logic [127:0] high_data_q;
    logic [15:0]  high_mask_q;

    assign load_low = opening & (tail == 2'(beat));
    assign load_high = closing & (close_beat_q == 2'(beat));

    // A read is closed as it opens
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        closed[beat] <= 1'b0;
      end else if (load_low) begin
        closed[beat] <= ~in_write;
      end else if (load_high) begin
        closed[beat] <= 1'b1;
      end
    end

    scache_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (load_low),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    // The kind of the head beat drives l2_req_write and the mask, so it is reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_q <= 1'b0;
      end else if (load_low) begin
        write_q <= in_write;
      end
    end

    always_ff @(posedge low_clk) begin
      half_q <= in_half;
      line_q <= in_line;
      bank_q <= in_bank;
      entry_q <= in_entry;
      low_data_q <= in_low_data;
      low_mask_q <= in_low_mask;
    end

    scache_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (load_high),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    always_ff @(posedge high_clk) begin
      high_data_q <= in_high_data;
      high_mask_q <= in_high_mask;
    end

    assign beat_write[beat] = write_q;
    assign beat_half[beat] = half_q;
    assign beat_line[beat] = line_q;
    assign beat_bank[beat] = bank_q;
    assign beat_entry[beat] = entry_q;
    assign beat_low_data[beat] = low_data_q;
    assign beat_low_mask[beat] = low_mask_q;
    assign beat_high_data[beat] = high_data_q;
    assign beat_high_mask[beat] = high_mask_q;
  end

  // Head of the buffer
  always_comb begin
    l2_req_valid = (count != 3'd0) & closed[head];
    l2_req_write = beat_write[head];
    l2_req_addr = {beat_line[head], beat_bank[head], beat_write[head] & beat_half[head]};
    l2_req_data = {beat_high_data[head], beat_low_data[head]};
    l2_req_mask = beat_write[head] ? {beat_high_mask[head], beat_low_mask[head]} : 32'd0;
    l2_req_id = {beat_bank[head], beat_write[head] ? 2'b00 : beat_entry[head]};
  end

  assign link_empty = (count == 3'd0);

  // Dirty lines of a sweep
  // A line is counted at its first write beat. A half-1 beat continues the line only when the bank's last beat
  // was half 0 of the same line, so each bank keeps the line of its last beat. That memory is cleared when the
  // sweep starts to issue lines, after every earlier write-back has left the banks. Each bank's own wb_line is
  // compared with its last line, ahead of the select: the open grant is one-hot, so only the granted bank's
  // compare counts, and the select no longer lies on the path into line_written.
  logic [7:0]        half0_last;
  logic [7:0][30:0]  last_line;
  logic              continues;

  always_comb begin
    continues = 1'b0;
    for (int bank = 0; bank < 8; bank++) begin
      if (open_grant_q[bank] && half0_last[bank] && last_line[bank] == bank_wb_line[bank]) begin
        continues = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || issue_start) begin
      half0_last <= 8'd0;
      line_written <= 1'b0;
    end else begin
      line_written <= opening & in_write & ~(in_half & continues);
      for (int bank = 0; bank < 8; bank++) begin
        if (transfer[bank] && open_grant_q[bank]) begin
          half0_last[bank] <= in_write & ~in_half;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : gen_last_line
    logic        line_clk;
    logic [30:0] line_q;

    scache_clock_gate u_gate (
      .clk       (clk),
      .enable    (first_part[bank] & open_grant_q[bank]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= bank_wb_line[bank];
    end

    assign last_line[bank] = line_q;
  end

  // Responses
  logic         response_valid_q;
  logic [4:0]   response_id_q;
  logic         response_half_q;
  logic [255:0] response_data_q;
  logic         response_clk;
  logic         fill_clk;

  assign l2_rsp_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= l2_rsp_valid;
    end
  end

  scache_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (l2_rsp_valid),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_id_q <= l2_rsp_id;
    response_half_q <= l2_rsp_half;
    response_data_q <= l2_rsp_data;
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      fill_book[bank] = response_valid_q & (response_id_q[4:2] == 3'(bank));
    end
  end

  scache_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (response_valid_q),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_entry <= response_id_q[1:0];
    fill_half <= response_half_q;
    fill_data <= response_data_q;
  end

endmodule
