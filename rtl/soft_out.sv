// Soft store regions and the soft output stream.
// Each burst's 29 words fill one of four 64-word regions of the soft store,
// and the stream drains the regions in the order they were filled. Writes go
// first on the single-port store. Reads are issued ahead into a two-word
// output buffer, and the wrapper's read flop, which holds its word until the
// next read, serves as a third place for a word that is still on its way.
module soft_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  input  logic  [2:0] wr_slot,
  output logic        region_free,

  output logic [31:0] m_axis_tdata,
  output logic  [2:0] m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic        sr_req,
  output logic        sr_we,
  output logic  [7:0] sr_addr,
  output logic [31:0] sr_wdata,
  input  logic [31:0] sr_rdata,

  output logic  [2:0] regions_used
);

  localparam logic [5:0] LAST_WORD = 6'd28;

  // region bookkeeping
  logic [1:0] write_region;
  logic [5:0] write_word;
  logic [1:0] read_region;
  logic [5:0] read_word;
  logic [2:0] closed;
  logic [2:0] unread;
  logic [2:0] slot [4];

  // write register
  logic        write_pending;
  logic  [7:0] write_addr;
  logic [31:0] write_data;

  // reads in flight: one cycle after the read, and on the read flop
  logic       read_issue;
  logic       flight_valid;
  logic       flight_last;
  logic [2:0] flight_slot;
  logic       arrived_valid;
  logic       arrived_last;
  logic [2:0] arrived_slot;

  // output buffer, entry 0 drives the stream
  logic [1:0]  buffer_count;
  logic [35:0] buffer_entry [2];
  logic        buffer_pop;
  logic        buffer_push;
  logic [1:0]  buffer_left;

  // write side
  logic write_accept;
  logic write_close;

  assign wr_ready     = closed != 3'd4;
  assign write_accept = wr_valid && wr_ready;
  assign write_close  = write_accept && write_word == LAST_WORD;

  // Unit gate for the bookkeeping and the words on their way. The store is
  // idle for most of a burst, and nothing below can change unless a word
  // is offered or pending, a closed region is left to read, a read is in
  // flight or a word waits on the stream.
  logic unit_clk;

  clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (wr_valid || write_pending || unread != 3'd0 || flight_valid || arrived_valid
              || m_axis_tvalid || !rst_n),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      write_region  <= '0;
      write_word    <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_accept;
      if (write_accept) begin
        if (write_close) begin
          write_word   <= '0;
          write_region <= write_region + 2'd1;
        end else begin
          write_word <= write_word + 6'd1;
        end
      end
    end
  end

  // The write register and the slots are read only after a write has
  // loaded them, so they have no reset.
  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_accept),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= {write_region, write_word};
    write_data <= wr_data;
  end

  always_ff @(posedge unit_clk) begin
    if (write_accept) begin
      slot[write_region] <= wr_slot;
    end
  end

  // Read ahead while the words already in the buffer or on their way leave
  // room for one more. The pop of this cycle counts, so the stream keeps one
  // word per cycle with two buffer entries, at the price of a path from
  // m_axis_tready to the store request.
  assign buffer_pop  = m_axis_tvalid && m_axis_tready;
  assign buffer_left = buffer_count - 2'(buffer_pop);
  assign read_issue  = !write_pending && unread != 3'd0
                       && (3'(buffer_left) + 3'(flight_valid) + 3'(arrived_valid) <= 3'd2);

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      read_region   <= '0;
      read_word     <= '0;
      flight_valid  <= 1'b0;
      arrived_valid <= 1'b0;
    end else begin
      flight_valid <= read_issue;
      if (read_issue) begin
        if (read_word == LAST_WORD) begin
          read_word   <= '0;
          read_region <= read_region + 2'd1;
        end else begin
          read_word <= read_word + 6'd1;
        end
      end

      // the word waits on the read flop until the buffer takes it
      if (flight_valid) begin
        arrived_valid <= 1'b1;
      end else if (buffer_push) begin
        arrived_valid <= 1'b0;
      end
    end
  end

  // last and slot of the words on their way
  always_ff @(posedge unit_clk) begin
    if (read_issue) begin
      flight_last <= read_word == LAST_WORD;
      flight_slot <= slot[read_region];
    end
    if (flight_valid) begin
      arrived_last <= flight_last;
      arrived_slot <= flight_slot;
    end
  end

  // store port
  assign sr_req   = write_pending || read_issue;
  assign sr_we    = write_pending;
  assign sr_addr  = write_pending ? write_addr : {read_region, read_word};
  assign sr_wdata = write_data;

  // output buffer
  assign buffer_push = arrived_valid && buffer_left != 2'd2;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_left + 2'(buffer_push);
    end
  end

  // Each entry has a gate of its own, which also opens in a core reset. The
  // enables come from flops only, a little wider than the loads, because a
  // pop depends on m_axis_tready from the pin. The entries keep their load
  // conditions for the extra cycles.
  logic [35:0] head;
  logic [35:0] tail;
  logic        entry0_clk;
  logic        entry1_clk;

  clock_gate u_entry0_gate (
    .clk     (clk),
    .enable  (m_axis_tvalid || arrived_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (entry0_clk)
  );

  clock_gate u_entry1_gate (
    .clk     (clk),
    .enable  (arrived_valid || !rst_n),
    .scan_en (scan_en),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    if (!rst_n) begin
      head <= '0;
    end else if (buffer_push && buffer_left[0] == 1'b0) begin
      head <= {arrived_last, arrived_slot, sr_rdata};
    end else if (buffer_pop) begin
      head <= tail;
    end
  end

  always_ff @(posedge entry1_clk) begin
    if (!rst_n) begin
      tail <= '0;
    end else if (buffer_push && buffer_left[0] == 1'b1) begin
      tail <= {arrived_last, arrived_slot, sr_rdata};
    end
  end

  assign buffer_entry[0] = head;
  assign buffer_entry[1] = tail;

  assign m_axis_tvalid = buffer_count != 2'd0;
  assign m_axis_tlast  = buffer_entry[0][35];
  assign m_axis_tuser  = buffer_entry[0][34:32];
  assign m_axis_tdata  = buffer_entry[0][31:0];

  // regions closed and not yet read out, or not yet sent
  logic read_done;
  logic send_done;

  assign read_done = read_issue && read_word == LAST_WORD;
  assign send_done = buffer_pop && m_axis_tlast;

  always_ff @(posedge unit_clk) begin
    if (!rst_n) begin
      closed <= '0;
      unread <= '0;
    end else begin
      closed <= closed + 3'(write_close) - 3'(send_done);
      unread <= unread + 3'(write_close) - 3'(read_done);
    end
  end

  assign regions_used = closed + 3'(write_word != 6'd0);
  assign region_free  = regions_used != 3'd4;

`ifndef SYNTHESIS
  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(write_accept && wr_last != (write_word == LAST_WORD)))
        else $error("soft_out: wr_last on word %0d", write_word);
      assert (!(flight_valid && arrived_valid && !buffer_push))
        else $error("soft_out: read word overwritten on the read flop");
    end
  end
`endif

endmodule
