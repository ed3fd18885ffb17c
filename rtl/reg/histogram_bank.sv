// Request and completion latency histograms of one port in one block RAM
//
// Words 0 to 63 count request latencies and 64 to 127 completion latencies.
// Each event is queued and then gathered in a collector, which adds further
// events of the same bin to its amount and sends the amount into a
// read-modify-write of the RAM word. The word is registered in fabric before
// the add and the sum before the write. Because the collector never sends one
// bin twice in a row, the words written in the two cycles before the add are
// the only ones still in flight, and those are forwarded. A read from the
// register file takes the RAM for one cycle ahead of the events, and one taken
// while a clear sweeps returns 0.
module histogram_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        req_valid,
  input  logic [5:0]  req_bin,
  input  logic        cpl_valid,
  input  logic [5:0]  cpl_bin,

  input  logic        read_req,
  input  logic [6:0]  read_index,
  output logic        read_valid,
  output logic [31:0] read_data,

  output logic        lost
);

  logic       clearing;
  logic [6:0] clear_index;

  // Event queues, two deep
  logic [5:0] req_head, cpl_head;
  logic       req_pending, cpl_pending, req_take, cpl_take, req_full, cpl_full;
  logic       prefer_cpl;

  lut_fifo #(.WIDTH(6), .DEPTH(2)) u_req_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clearing),
    .push       (req_valid),
    .push_data  (req_bin),
    .pop        (req_take),
    .head       (req_head),
    .head_valid (req_pending),
    .full       (req_full)
  );

  lut_fifo #(.WIDTH(6), .DEPTH(2)) u_cpl_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clearing),
    .push       (cpl_valid),
    .push_data  (cpl_bin),
    .pop        (cpl_take),
    .head       (cpl_head),
    .head_valid (cpl_pending),
    .full       (cpl_full)
  );

  assign lost = !clearing && ((req_valid && req_full) || (cpl_valid && cpl_full));

  // Collector, sending its bin when the next event differs or none is waiting
  logic       event_valid, take_event, match_bin, same_bin, collect_valid, send;
  logic [6:0] event_index, collect_index;
  logic [5:0] collect_amount;

  always_comb begin
    event_valid = 1'b0;
    event_index = {1'b0, req_head};
    if (!clearing) begin
      if (req_pending && (!cpl_pending || !prefer_cpl)) begin
        event_valid = 1'b1;
      end else if (cpl_pending) begin
        event_valid = 1'b1;
        event_index = {1'b1, cpl_head};
      end
    end
  end

  // A full amount is sent alone, so that its bin is not sent again in the next cycle.
  // With no event waiting, event_index shows the request queue's stale head, so a
  // match needs event_valid as well.
  assign match_bin  = collect_valid && event_valid && event_index == collect_index;
  assign same_bin   = match_bin && collect_amount != '1;
  assign send       = collect_valid && !read_req && !same_bin;
  assign take_event = event_valid && (same_bin || (send && !match_bin) || !collect_valid);
  assign req_take   = take_event && !event_index[6];
  assign cpl_take   = take_event && event_index[6];

  // Stage A reads, B registers the word, C adds, D saturates and writes
  logic        b_inc, b_read, c_inc, c_read, d_inc, b_blank, c_blank;
  logic [6:0]  a_index, b_index, c_index, d_index;
  logic [5:0]  b_amount, c_amount;
  logic [31:0] ram_out, c_data, c_current;
  logic [32:0] d_sum;
  logic        c_match_newer, c_match_older;
  logic        ram_wr_en;
  logic [6:0]  ram_wr_addr;
  logic [31:0] ram_wr_data;
  logic             recent_valid;
  logic [6:0]       recent_index;
  logic [1:0][31:0] recent_data;

  assign a_index = read_req ? read_index : collect_index;

  block_ram #(.WIDTH(32), .DEPTH(128)) u_ram (
    .clk     (clk),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_en   (1'b1),
    .rd_addr (a_index),
    .rd_data (ram_out)
  );

  // The newest matching write wins; the matches are found a stage early
  always_comb begin
    c_current = c_data;
    if (c_match_older) c_current = recent_data[1];
    if (c_match_newer) c_current = recent_data[0];
  end

  assign ram_wr_en   = clearing || d_inc;
  assign ram_wr_addr = clearing ? clear_index : d_index;
  assign ram_wr_data = clearing ? 32'd0 : (d_sum[32] ? '1 : d_sum[31:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing       <= 1'b1;
      clear_index    <= '0;
      prefer_cpl     <= 1'b0;
      collect_valid  <= 1'b0;
      collect_index  <= '0;
      collect_amount <= '0;
      b_inc          <= 1'b0;
      b_read         <= 1'b0;
      b_blank        <= 1'b0;
      b_index        <= '0;
      b_amount       <= '0;
      c_inc          <= 1'b0;
      c_read         <= 1'b0;
      c_blank        <= 1'b0;
      c_index        <= '0;
      c_amount       <= '0;
      c_data         <= '0;
      c_match_newer  <= 1'b0;
      c_match_older  <= 1'b0;
      d_inc          <= 1'b0;
      d_index        <= '0;
      d_sum          <= '0;
      recent_valid   <= 1'b0;
      recent_index   <= '0;
      recent_data    <= '0;
      read_valid     <= 1'b0;
      read_data      <= '0;
    end else begin
      if (clear) begin
        clearing    <= 1'b1;
        clear_index <= '0;
      end else if (clearing) begin
        clear_index <= clear_index + 1'b1;
        if (clear_index == 7'd127) clearing <= 1'b0;
      end

      if (req_take)      prefer_cpl <= 1'b1;
      else if (cpl_take) prefer_cpl <= 1'b0;

      if (clearing) begin
        collect_valid <= 1'b0;
      end else if (same_bin) begin
        collect_amount <= collect_amount + 1'b1;
      end else if (take_event) begin
        collect_valid  <= 1'b1;
        collect_index  <= event_index;
        collect_amount <= 6'd1;
      end else if (send) begin
        collect_valid <= 1'b0;
      end

      b_inc    <= send;
      b_read   <= read_req;
      b_blank  <= clearing || clear;
      b_index  <= a_index;
      b_amount <= collect_amount;
      c_inc    <= b_inc;
      c_read   <= b_read;
      c_blank  <= b_blank;
      c_index  <= b_index;
      c_amount <= b_amount;
      c_data   <= ram_out;
      d_inc    <= c_inc && !clearing;
      d_index  <= c_index;
      d_sum    <= {1'b0, c_current} + 33'(c_amount);

      // At stage C the newer write is the one made now, the older the one before
      c_match_newer <= ram_wr_en && ram_wr_addr == b_index;
      c_match_older <= recent_valid && recent_index == b_index;

      recent_valid <= ram_wr_en;
      recent_index <= ram_wr_addr;
      recent_data  <= {recent_data[0], ram_wr_data};

      read_valid <= c_read;
      if (c_read) read_data <= c_blank ? 32'd0 : c_current;
    end
  end

`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) b_inc |-> !(send && a_index == b_index))
    else $error("histogram_bank: one bin sent twice in a row");
`endif

endmodule
