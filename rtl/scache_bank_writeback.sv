// Write-back side of the bank: a queue of dirty sweep lines, a one-line buffer and the wb_* output register.
// A victim or a sweep line is read from both data macros and the dirty macro into the buffer, then sent as
// 128-bit parts of every half that holds a dirty byte. L2 read requests of the miss queue go out only while
// no write-back is pending, so a read never overtakes the write-back of a victim.
module scache_bank_writeback (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // dirty sweep lines
  input  logic         sweep_push,
  input  logic [5:0]   sweep_row,
  input  logic [26:0]  sweep_tag,
  input  logic         sweep_invalidate,
  output logic [1:0]   sweep_count,

  // victim of the miss queue
  input  logic         victim_valid,
  input  logic [5:0]   victim_row,
  input  logic [30:0]  victim_line,
  input  logic [1:0]   victim_index,

  // line read
  output logic         line_request,
  output logic         line_sweep,
  output logic         line_invalidate,
  output logic [5:0]   line_row,
  input  logic         line_grant,
  input  logic [255:0] read_data0,
  input  logic [255:0] read_data1,
  input  logic [63:0]  read_dirty,
  output logic         victim_sent,
  output logic [1:0]   victim_sent_index,

  // L2 read request
  input  logic         request_valid,
  input  logic [30:0]  request_line,
  input  logic [1:0]   request_index,
  input  logic         request_blocked,
  output logic         request_taken,

  // stream
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic         wb_write,
  output logic [30:0]  wb_line,
  output logic         wb_half,
  output logic         wb_part,
  output logic [127:0] wb_data,
  output logic [15:0]  wb_mask,
  output logic [1:0]   wb_entry,

  output logic         busy
);

  localparam logic [1:0] BUFFER_FREE = 2'd0;
  localparam logic [1:0] BUFFER_LOADING = 2'd1;
  localparam logic [1:0] BUFFER_FULL = 2'd2;

  // sweep queue
  logic [1:0]   sweep_valid;
  logic         sweep_head;
  logic [5:0]   sweep_entry_row [2];
  logic [26:0]  sweep_entry_tag [2];
  logic [1:0]   sweep_entry_invalidate;

  // line buffer
  logic [1:0]   buffer_state;
  logic         buffer_victim;
  logic [1:0]   buffer_index;
  logic [30:0]  buffer_line;
  logic [255:0] buffer_data [2];
  logic [63:0]  buffer_mask;
  logic         send_half;
  logic         send_part;

  logic         sweep_tail;
  logic         output_free;
  logic         sending;
  logic         send;
  logic         send_last;
  logic         half1_dirty;
  logic         load_request;
  logic [255:0] send_row;

  // line read request
  always_comb begin
    line_request = (buffer_state == BUFFER_FREE) && (victim_valid || sweep_valid[sweep_head]);
    line_sweep = !victim_valid;
    line_invalidate = sweep_entry_invalidate[sweep_head];
    line_row = victim_valid ? victim_row : sweep_entry_row[sweep_head];
    sweep_tail = sweep_head ^ sweep_valid[sweep_head];
    sweep_count = 2'(sweep_valid[0]) + 2'(sweep_valid[1]);
  end

  // part sequence
  always_comb begin
    output_free = !wb_valid || wb_ready;
    half1_dirty = |buffer_mask[63:32];
    sending = buffer_state == BUFFER_FULL;
    send = sending && output_free;
    send_last = send_part && (send_half || !half1_dirty);
    victim_sent = buffer_victim && ((send && send_last) || ((buffer_state == BUFFER_LOADING) && (read_dirty == '0)));
    victim_sent_index = buffer_index;
    load_request = output_free && (buffer_state == BUFFER_FREE) && !line_request && request_valid
                   && !request_blocked;
    request_taken = load_request;
    send_row = buffer_data[send_half];
    busy = (buffer_state != BUFFER_FREE) || (|sweep_valid) || wb_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_valid <= '0;
      sweep_head <= 1'b0;
      buffer_state <= BUFFER_FREE;
      wb_valid <= 1'b0;
      wb_write <= 1'b0;
      wb_half <= 1'b0;
      wb_part <= 1'b0;
      wb_entry <= '0;
    end else begin
      if (sweep_push) begin
        sweep_valid[sweep_tail] <= 1'b1;
      end
      if (line_grant && line_sweep) begin
        sweep_valid[sweep_head] <= 1'b0;
        sweep_head <= !sweep_head;
      end
      case (buffer_state)
        BUFFER_FREE: begin
          if (line_grant) begin
            buffer_state <= BUFFER_LOADING;
          end
        end
        BUFFER_LOADING: begin
          buffer_state <= (read_dirty == '0) ? BUFFER_FREE : BUFFER_FULL;
        end
        default: begin
          if (send && send_last) begin
            buffer_state <= BUFFER_FREE;
          end
        end
      endcase
      if (output_free) begin
        wb_valid <= send || load_request;
      end
      if (send || load_request) begin
        wb_write <= sending;
        wb_half <= sending && send_half;
        wb_part <= sending && send_part;
        wb_entry <= sending ? 2'd0 : request_index;
      end
    end
  end

  // sweep queue payload and buffer fields
  always_ff @(posedge clk) begin
    if (sweep_push) begin
      sweep_entry_row[sweep_tail] <= sweep_row;
      sweep_entry_tag[sweep_tail] <= sweep_tag;
      sweep_entry_invalidate[sweep_tail] <= sweep_invalidate;
    end
    if (line_grant) begin
      buffer_victim <= !line_sweep;
      buffer_index <= victim_index;
      buffer_line <= line_sweep ? {sweep_entry_tag[sweep_head], sweep_entry_row[sweep_head][5:2]} : victim_line;
    end
    if (buffer_state == BUFFER_LOADING) begin
      send_half <= !(|read_dirty[31:0]);
      send_part <= 1'b0;
    end else if (send) begin
      send_half <= send_half | send_part;
      send_part <= !send_part;
    end
  end

  // line buffer data, straight from the macro outputs
  logic line_clk;

  scache_clock_gate u_line_gate (
    .clk       (clk),
    .enable    (buffer_state == BUFFER_LOADING),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk) begin
    buffer_data[0] <= read_data0;
    buffer_data[1] <= read_data1;
    buffer_mask <= read_dirty;
  end

  // Output data. The selects use the buffer state alone, so wb_ready only reaches the enables.
  logic output_clk;

  scache_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send || load_request),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wb_line <= sending ? buffer_line : request_line;
    wb_data <= sending ? send_row[128*send_part +: 128] : '0;
    wb_mask <= sending ? buffer_mask[{send_half, send_part, 4'd0} +: 16] : '0;
  end

endmodule
