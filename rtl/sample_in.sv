// Takes bursts from the sample stream, derotates every sample by (-j)^m and
// writes it into the bank at the fill pointer, phase 0 and phase 1 in turn.
// A burst of legal length marks its bank full with a descriptor, and any
// other burst is dropped at its tlast and steps the drop count. After a reset
// we discard the stream up to and including the next tlast, because the front
// end keeps sending.
module sample_in (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_late,
  input  logic             scan_en,

  input  logic [31:0]      s_axis_tdata,
  input  logic [5:0]       s_axis_tuser,
  input  logic             s_axis_tvalid,
  output logic             s_axis_tready,
  input  logic             s_axis_tlast,

  input  logic [3:0]       cfg_train_shift,
  input  logic [3:0]       cfg_blind_shift,
  input  logic [11:0]      cfg_diag_load,

  output logic [3:0]       wr_en,
  output logic [7:0]       wr_addr,
  output logic [31:0]      wr_data,

  output logic [1:0]       bank_full,
  input  logic [1:0]       bank_release,
  output logic [1:0][2:0]  desc_slot,
  output logic [1:0][2:0]  desc_tsc,
  output logic [1:0][8:0]  desc_len,
  output logic [1:0][3:0]  desc_train_shift,
  output logic [1:0][3:0]  desc_blind_shift,
  output logic [1:0][11:0] desc_diag_load,
  output logic [1:0]       drop_mod4,
  output logic             receiving,
  output logic             finishing
);

  logic        discarding;
  logic        fill_bank;
  logic [9:0]  count;
  logic [1:0]  finish_pending;
  logic [1:0]  finish_bank;

  logic [31:0] held_data;
  logic [1:0]  held_quarter;
  logic [7:0]  held_addr;
  logic        held_write;
  logic [1:0]  held_buffer;

  logic        handshake;
  logic        taking;
  logic        length_ok;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic [1:0]  finish_set;

  function automatic logic [15:0] negate_sat(input logic [15:0] value);
    if (value == 16'h8000) begin
      negate_sat = 16'h7fff;
    end else begin
      negate_sat = ~value + 16'd1;
    end
  endfunction

  // handshake
  assign s_axis_tready = rst_n & (discarding | ~bank_full[fill_bank]);
  assign handshake = s_axis_tvalid & s_axis_tready;
  assign taking = handshake & ~discarding;

  // The count is the index of the current transfer and stops at 512, so a
  // legal burst ends on an odd index from 299 to 511.
  assign length_ok = count[0] & (count[8:0] >= 9'd299);

  // The sample is taken straight into a flop, because it arrives late
  // from the pins, and derotated in the next cycle. These flops stay on the
  // free clock: a gate's enable would come from s_axis_tvalid, which
  // arrives 3.1 ns into the cycle, at a gate clocked ahead of its flops.
  logic hold;

  assign hold = taking & ~count[9];

  always_ff @(posedge clk) begin
    held_data <= s_axis_tdata;
    held_quarter <= count[2:1];
    held_addr <= count[8:1];
    held_buffer <= {fill_bank, count[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
    end else begin
      held_write <= hold;
    end
  end

  // derotation by (-j)^m
  assign sample_i = held_data[15:0];
  assign sample_q = held_data[31:16];

  always_comb begin
    case (held_quarter)
      2'd0: begin
        rotated_i = sample_i;
        rotated_q = sample_q;
      end
      2'd1: begin
        rotated_i = sample_q;
        rotated_q = negate_sat(sample_i);
      end
      2'd2: begin
        rotated_i = negate_sat(sample_i);
        rotated_q = negate_sat(sample_q);
      end
      default: begin
        rotated_i = negate_sat(sample_q);
        rotated_q = sample_i;
      end
    endcase
  end

  // buffer write port
  logic write_clk;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (held_write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= held_addr;
    wr_data <= {rotated_q, rotated_i};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 4'd0;
    end else begin
      wr_en <= 4'd0;
      if (held_write) begin
        wr_en[held_buffer] <= 1'b1;
      end
    end
  end

  // burst framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      fill_bank <= 1'b0;
      count <= 10'd0;
      receiving <= 1'b0;
      finish_pending <= 2'd0;
      finish_bank <= 2'd0;
    end else begin
      finish_pending <= {finish_pending[0], taking & s_axis_tlast & length_ok};
      finish_bank <= {finish_bank[0], fill_bank};

      if (handshake && discarding && s_axis_tlast) begin
        discarding <= 1'b0;
      end

      if (taking) begin
        if (s_axis_tlast) begin
          count <= 10'd0;
          receiving <= 1'b0;
          if (length_ok) begin
            fill_bank <= ~fill_bank;
          end
        end else begin
          receiving <= 1'b1;
          if (!count[9]) begin
            count <= count + 10'd1;
          end
        end
      end
    end
  end

  // Drop count modulo 4, one step per dropped burst. It holds in the first
  // cycle of a core reset and clears from the second on, so that its last
  // value before the clear stands for two cycles and the register side, which
  // samples it on every other edge, sees that value at either phase
  // (specification, section Events between the clocks).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_late) begin
        drop_mod4 <= 2'd0;
      end
    end else if (taking && s_axis_tlast && !length_ok) begin
      drop_mod4 <= drop_mod4 + 2'd1;
    end
  end

  // The bank is marked full two cycles after its tlast, when the last
  // sample has reached the buffer, so a read can never overtake it.
  assign finish_set = {finish_pending[1] & finish_bank[1], finish_pending[1] & ~finish_bank[1]};

  // A bank whose finish is pending already holds its burst, which has left
  // receiving, so the status counts it with the full banks.
  assign finishing = finish_pending[0] | finish_pending[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'd0;
    end else begin
      bank_full <= (bank_full & ~bank_release) | finish_set;
    end
  end

  // descriptors
  // A bank's descriptor is complete before the bank is marked full, so it
  // has no reset. The fields taken at tlast load through a gate per bank.
  always_ff @(posedge clk) begin
    if (taking && !receiving) begin
      desc_slot[fill_bank] <= s_axis_tuser[2:0];
      desc_tsc[fill_bank] <= s_axis_tuser[5:3];
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_desc
    logic        desc_clk;
    logic  [8:0] length;
    logic  [3:0] train_shift;
    logic  [3:0] blind_shift;
    logic [11:0] diag_load;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (taking && s_axis_tlast && length_ok && fill_bank == 1'(bank)),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      length <= {1'b0, count[8:1]} + 9'd1;
      train_shift <= cfg_train_shift;
      blind_shift <= cfg_blind_shift;
      diag_load <= cfg_diag_load;
    end

    assign desc_len[bank] = length;
    assign desc_train_shift[bank] = train_shift;
    assign desc_blind_shift[bank] = blind_shift;
    assign desc_diag_load[bank] = diag_load;
  end

endmodule
