// Unit testbench of sample_in with its reset synchronizer and four sample buffers
module sample_in_tb;

  localparam int MAX_LINES = 16384;
  localparam int MAX_BURSTS = 64;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_n;

  logic [31:0] s_axis_tdata = '0;
  logic [5:0]  s_axis_tuser = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic [3:0]  cfg_train_shift = '0;
  logic [3:0]  cfg_blind_shift = '0;
  logic [11:0] cfg_diag_load = '0;
  logic [3:0]  wr_en;
  logic [7:0]  wr_addr;
  logic [31:0] wr_data;
  logic [1:0]  bank_full;
  logic [1:0]  bank_release = '0;
  logic [1:0][2:0]  desc_slot;
  logic [1:0][2:0]  desc_tsc;
  logic [1:0][8:0]  desc_len;
  logic [1:0][3:0]  desc_train_shift;
  logic [1:0][3:0]  desc_blind_shift;
  logic [1:0][11:0] desc_diag_load;
  logic [1:0]  drop_mod4;
  logic        receiving;
  logic        finishing;
  logic        reset_late;

  logic        rd_en = 1'b0;
  logic        rd_bank = 1'b0;
  logic [7:0]  rd_addr = '0;
  logic [31:0] rd_data [4];

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_in_n(rst_in_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  // the reset one cycle late, as the top level makes it
  always @(posedge clk) begin
    reset_late <= !rst_n;
  end

  sample_in dut (
    .clk(clk),
    .rst_n(rst_n),
    .reset_late(reset_late),
    .scan_en(1'b0),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tlast(s_axis_tlast),
    .cfg_train_shift(cfg_train_shift),
    .cfg_blind_shift(cfg_blind_shift),
    .cfg_diag_load(cfg_diag_load),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .bank_full(bank_full),
    .bank_release(bank_release),
    .desc_slot(desc_slot),
    .desc_tsc(desc_tsc),
    .desc_len(desc_len),
    .desc_train_shift(desc_train_shift),
    .desc_blind_shift(desc_blind_shift),
    .desc_diag_load(desc_diag_load),
    .drop_mod4(drop_mod4),
    .receiving(receiving),
    .finishing(finishing)
  );

  // buffer 2b + p holds phase p of bank b
  for (genvar buffer = 0; buffer < 4; buffer++) begin : g_buffer
    sbuf_ram u_sbuf (
      .clk(clk),
      .scan_en(1'b0),
      .wr_en(wr_en[buffer]),
      .wr_addr(wr_addr),
      .wr_data(wr_data),
      .rd_en(rd_en && rd_bank == 1'(buffer / 2)),
      .rd_addr(rd_addr),
      .rd_data(rd_data[buffer])
    );
  end

  // vectors
  logic [127:0] stream [MAX_LINES];
  logic [63:0]  bursts [MAX_BURSTS];
  logic [31:0]  buffers [MAX_BURSTS * 512];
  logic [31:0]  meta [2];
  int           line_count = 0;
  int           errors = 0;
  int           gap_percent = 20;
  logic [31:0]  random_state = 32'd1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // xorshift, so that a seed gives the same run on every simulator
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    string directory;
    int seed;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit_front/sample_in";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'(seed) * 32'd2654435761 + 32'd1;
    end
    void'($value$plusargs("gap=%d", gap_percent));
    $readmemh({directory, "/stream.hex"}, stream);
    $readmemh({directory, "/bursts.hex"}, bursts);
    $readmemh({directory, "/buffers.hex"}, buffers);
    $readmemh({directory, "/meta.hex"}, meta);
    line_count = int'(meta[0]);
    if (line_count == 0 || line_count > MAX_LINES) begin
      $display("BENCH FAIL: no vectors in %s", directory);
      $finish;
    end
  end

  // 143 MHz
  always #3.4965 clk = ~clk;

  // driver
  int   line = 0;
  int   reset_line = -1;
  logic in_reset = 1'b0;
  logic handshake;
  logic stream_done;

  assign handshake = s_axis_tvalid && s_axis_tready;
  assign stream_done = line >= line_count;

  always @(posedge clk) begin
    int following;
    logic [127:0] current;
    following = handshake ? line + 1 : line;
    line <= following;
    current = stream[following];
    if (following >= line_count) begin
      s_axis_tvalid <= 1'b0;
    end else if (current[40] && reset_line != following) begin
      // held back until the reset has started, then presented through it
      s_axis_tvalid <= in_reset;
    end else if (s_axis_tvalid && !handshake) begin
      s_axis_tvalid <= 1'b1;
    end else begin
      random_state = xorshift(random_state);
      s_axis_tvalid <= random_state % 32'd100 >= 32'(gap_percent);
    end
    s_axis_tdata <= current[31:0];
    s_axis_tuser <= current[37:32];
    s_axis_tlast <= current[38];
    cfg_train_shift <= current[47:44];
    cfg_blind_shift <= current[51:48];
    cfg_diag_load <= current[63:52];
  end

  // The reset pin changes between clock edges, as the chip may drive it.
  initial begin
    repeat (5) @(posedge clk);
    #1;
    rst_in_n = 1'b1;
    forever begin
      @(posedge clk);
      #1;
      if (line < line_count && stream[line][40] && reset_line != line && !s_axis_tvalid) begin
        rst_in_n = 1'b0;
        in_reset = 1'b1;
        @(posedge clk);
        #1;
        for (int cycle = 0; cycle < 7; cycle++) begin
          if (s_axis_tready !== 1'b0) begin
            fail("tready high after the first edge of reset");
          end
          @(posedge clk);
          #1;
        end
        #1;
        rst_in_n = 1'b1;
        reset_line = line;
        in_reset = 1'b0;
      end
    end
  end

  // Expected state of the stream, tracked from handshakes and the
  // functional reset in the same way as the block must track it.
  logic        model_discarding;
  logic        model_fill;
  logic        model_receiving;
  logic [1:0]  model_drop;
  logic        model_drop_known = 1'b0;
  int          reset_edges = 0;
  int          resets_held = 0;
  int          model_count;
  logic [1:0]  write_due;
  logic [3:0]  write_en [2];
  logic [7:0]  write_addr [2];
  logic [31:0] write_data [2];
  int          full_due;
  logic        full_bank;
  int          queue [$];
  int          accepted_count = 0;
  int          dropped_count = 0;
  int          stall_cycles = 0;

  int edge_count = 0;

  always @(posedge clk) begin
    logic [127:0] current;
    current = stream[line];
    edge_count <= edge_count + 1;

    if (rst_n) begin
      // write port, two cycles after the handshake
      if (write_due[1] && write_en[1] != 4'd0) begin
        if (wr_en !== write_en[1] || wr_addr !== write_addr[1] || wr_data !== write_data[1]) begin
          fail($sformatf("write %b %0d %h, expected %b %0d %h", wr_en, wr_addr, wr_data, write_en[1], write_addr[1], write_data[1]));
        end
      end else if (wr_en !== 4'd0) begin
        fail($sformatf("unexpected write %b at address %0d", wr_en, wr_addr));
      end

      if ((wr_en[1:0] != 2'd0 && bank_full[0]) || (wr_en[3:2] != 2'd0 && bank_full[1])) begin
        fail("write into a full bank");
      end
      if (s_axis_tready !== (model_discarding || !bank_full[model_fill])) begin
        fail($sformatf("tready %b with bank %0d full %b, discarding %b", s_axis_tready, model_fill, bank_full, model_discarding));
      end
      if (receiving !== model_receiving) begin
        fail("receiving differs");
      end
      if (s_axis_tvalid && bank_full == 2'b11 && !model_discarding) begin
        stall_cycles <= stall_cycles + 1;
      end
      if (full_due == 1 && !bank_full[full_bank]) begin
        fail($sformatf("bank %0d not full after its tlast", full_bank));
      end
      if (finishing !== (full_due == 3 || full_due == 2)) begin
        fail($sformatf("finishing %b with the bank due full in %0d edges", finishing, full_due));
      end
    end else if (edge_count >= 3 && s_axis_tready !== 1'b0) begin
      // the functional reset needs up to three edges after power-up
      fail("tready high in reset");
    end

    // Drop count, in reset too. It holds through the first edge of a reset
    // and is 0 from the second on, so its value is unknown only until the
    // second edge of the power-up reset.
    if (model_drop_known && drop_mod4 !== model_drop) begin
      if (reset_edges == 1) begin
        fail($sformatf("drop_mod4 %0d after the first edge of reset, expected %0d held", drop_mod4, model_drop));
      end else if (reset_edges >= 2) begin
        fail($sformatf("drop_mod4 %0d after the second edge of reset or later, expected 0", drop_mod4));
      end else begin
        fail($sformatf("drop_mod4 %0d, expected %0d", drop_mod4, model_drop));
      end
    end
    if (model_drop_known && reset_edges == 1 && model_drop != 2'd0) begin
      resets_held <= resets_held + 1;
    end
    reset_edges <= rst_n ? 0 : reset_edges + 1;

    write_due <= {write_due[0], 1'b0};
    write_en[1] <= write_en[0];
    write_addr[1] <= write_addr[0];
    write_data[1] <= write_data[0];
    if (full_due > 0) begin
      full_due <= full_due - 1;
    end

    if (!rst_n) begin
      model_discarding <= 1'b1;
      model_fill <= 1'b0;
      model_receiving <= 1'b0;
      if (reset_edges >= 1) begin
        model_drop <= 2'd0;
        model_drop_known <= 1'b1;
      end
      model_count <= 0;
      full_due <= 0;
      queue.delete();
    end else if (handshake) begin
      if (current[39] !== model_discarding) begin
        fail($sformatf("line %0d: discard %b, vectors say %b", line, model_discarding, current[39]));
      end
      if (model_discarding) begin
        if (current[38]) begin
          model_discarding <= 1'b0;
        end
      end else begin
        write_due[0] <= 1'b1;
        write_en[0] <= current[42] ? 4'(1 << (2 * model_fill + model_count % 2)) : 4'd0;
        write_addr[0] <= 8'(model_count / 2);
        write_data[0] <= current[95:64];
        if (current[38]) begin
          model_count <= 0;
          model_receiving <= 1'b0;
          if (current[41]) begin
            accepted_count <= accepted_count + 1;
            model_fill <= !model_fill;
            full_due <= 3;
            full_bank <= model_fill;
            queue.push_back(int'(current[103:96]));
          end else begin
            if (!current[43]) begin
              fail("tlast neither accepted nor dropped");
            end
            dropped_count <= dropped_count + 1;
            model_drop <= model_drop + 2'd1;
          end
        end else begin
          model_count <= model_count + 1;
          model_receiving <= 1'b1;
        end
      end
    end
  end

  // Reader in place of the equalizer: takes full banks in turn, checks the
  // descriptor and every sample, holds the bank, then releases it.
  typedef enum logic [1:0] {WAIT, READ, HOLD} reader_state_t;
  reader_state_t reader_state;
  logic          reader_bank;
  int            reader_burst;
  int            reader_length;
  int            reader_hold;
  int            read_index;
  logic [2:0]    read_valid;
  int            read_addr [3];
  int            banks_checked = 0;

  always @(posedge clk) begin
    logic [63:0] burst;
    bank_release <= 2'd0;
    read_valid <= {read_valid[1:0], 1'b0};
    read_addr[1] <= read_addr[0];
    read_addr[2] <= read_addr[1];

    if (read_valid[2]) begin
      for (int phase = 0; phase < 2; phase++) begin
        logic [31:0] expected;
        expected = buffers[reader_burst * 512 + phase * 256 + read_addr[2]];
        if (rd_data[2 * reader_bank + phase] !== expected) begin
          fail($sformatf("bank %0d phase %0d address %0d: %h, expected %h", reader_bank, phase, read_addr[2], rd_data[2 * reader_bank + phase], expected));
        end
      end
    end

    if (!rst_n) begin
      reader_state <= WAIT;
      reader_bank <= 1'b0;
      rd_en <= 1'b0;
      read_valid <= 3'd0;
    end else begin
      case (reader_state)
        WAIT: begin
          if (bank_full[reader_bank]) begin
            if (queue.size() == 0) begin
              fail("bank full with no burst accepted");
            end else begin
              reader_burst = queue.pop_front();
              burst = bursts[reader_burst];
              reader_length <= int'(burst[8:0]);
              reader_hold <= int'(burst[50:35]);
              if (desc_len[reader_bank] !== burst[8:0]
                  || desc_slot[reader_bank] !== burst[11:9]
                  || desc_tsc[reader_bank] !== burst[14:12]
                  || desc_train_shift[reader_bank] !== burst[18:15]
                  || desc_blind_shift[reader_bank] !== burst[22:19]
                  || desc_diag_load[reader_bank] !== burst[34:23]) begin
                fail($sformatf("descriptor of burst %0d in bank %0d", reader_burst, reader_bank));
              end
              read_index <= 0;
              reader_state <= READ;
            end
          end
        end
        READ: begin
          if (read_index < reader_length) begin
            rd_en <= 1'b1;
            rd_bank <= reader_bank;
            rd_addr <= 8'(read_index);
            read_valid[0] <= 1'b1;
            read_addr[0] <= read_index;
            read_index <= read_index + 1;
          end else begin
            rd_en <= 1'b0;
            reader_state <= HOLD;
          end
        end
        default: begin
          if (reader_hold > 0) begin
            reader_hold <= reader_hold - 1;
          end else if (read_valid == 3'd0) begin
            bank_release[reader_bank] <= 1'b1;
            banks_checked <= banks_checked + 1;
            reader_bank <= !reader_bank;
            reader_state <= WAIT;
          end
        end
      endcase
    end
  end

  // end of the run
  initial begin
    int cycles;
    cycles = 0;
    while (!(stream_done && reader_state == WAIT && bank_full == 2'd0) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (10) @(posedge clk);
    $display("sample_in: %0d cycles, %0d transfers, %0d accepted, %0d dropped, %0d banks checked, %0d stalled cycles, %0d resets held a drop count",
             cycles, line, accepted_count, dropped_count, banks_checked, stall_cycles, resets_held);
    if (cycles >= 200000) begin
      fail("timeout");
    end
    if (line != line_count) begin
      fail("not every transfer was taken");
    end
    if (accepted_count != int'(meta[1])) begin
      fail($sformatf("%0d bursts accepted, vectors have %0d", accepted_count, meta[1]));
    end
    if (stall_cycles == 0) begin
      fail("the stream never stalled on two full banks");
    end
    if (resets_held == 0) begin
      fail("no reset began with a drop count other than 0");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
