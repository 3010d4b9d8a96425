// Burst phase control of the equalizer.
// We take full banks in the order they were filled, copy the bank's
// descriptor, and step through the phases by start and done pulses. The
// second filter pass runs twice: once for the decisions and once more for
// the reliabilities, which go straight into a free soft-store region.
module eq_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset_late,
  input  logic        scan_en,

  input  logic  [1:0] bank_full,
  output logic  [1:0] bank_release,
  input  logic  [5:0] desc_slot,
  input  logic  [5:0] desc_tsc,
  input  logic [17:0] desc_len,
  input  logic  [7:0] desc_train_shift,
  input  logic  [7:0] desc_blind_shift,
  input  logic [23:0] desc_diag_load,
  output logic        bank_select,

  output logic        corr_start,
  input  logic        corr_done,
  input  logic  [5:0] corr_lag,

  output logic  [5:0] lag,
  output logic  [8:0] len,
  output logic  [2:0] tsc,
  output logic  [2:0] slot,
  output logic  [3:0] row_shift,
  output logic        row_blind,
  output logic [11:0] diag_load,

  output logic        qr_start,
  output logic  [7:0] qr_first_n,
  output logic  [7:0] qr_rows,
  input  logic        qr_done,
  output logic        bs_start,
  input  logic        bs_done,
  input  logic        zero_diag,
  input  logic [15:0] residual,
  output logic        flt_start,
  input  logic        flt_done,

  output logic        vit_start,
  output logic  [1:0] vit_mode,
  input  logic        vit_done,

  input  logic        region_free,

  output logic        done_toggle,
  output logic        busy,
  output logic [31:0] result
);

  typedef enum logic [3:0] {
    IDLE,
    CORRELATE,
    TRAIN_QR,
    TRAIN_SOLVE,
    FIRST_PASS,
    BLIND_QR,
    BLIND_SOLVE,
    SECOND_PASS,
    WAIT_REGION,
    SOFT_PASS
  } phase_t;

  phase_t phase;
  logic   filter_finished;
  logic   detector_finished;
  logic   zero_diag_seen;
  logic   [3:0] train_shift;
  logic   [3:0] blind_shift;
  logic   [15:0] blind_residual;

  // pass handshakes
  logic pass_over;
  assign pass_over = (filter_finished | flt_done) & (detector_finished | vit_done);

  always_ff @(posedge clk) begin
    corr_start   <= 1'b0;
    qr_start     <= 1'b0;
    bs_start     <= 1'b0;
    flt_start    <= 1'b0;
    vit_start    <= 1'b0;
    bank_release <= 2'b00;
    if (!rst_n) begin
      phase             <= IDLE;
      bank_select       <= 1'b0;
      vit_mode          <= '0;
      filter_finished   <= 1'b0;
      detector_finished <= 1'b0;
      zero_diag_seen    <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (bank_full[bank_select]) begin
            zero_diag_seen <= 1'b0;
            corr_start     <= 1'b1;
            phase          <= CORRELATE;
          end
        end

        CORRELATE: begin
          if (corr_done) begin
            qr_start   <= 1'b1;
            phase      <= TRAIN_QR;
          end
        end

        TRAIN_QR: begin
          if (qr_done) begin
            bs_start <= 1'b1;
            phase    <= TRAIN_SOLVE;
          end
        end

        TRAIN_SOLVE: begin
          if (bs_done) begin
            zero_diag_seen    <= zero_diag_seen | zero_diag;
            filter_finished   <= 1'b0;
            detector_finished <= 1'b0;
            vit_mode          <= 2'd0;
            flt_start         <= 1'b1;
            vit_start         <= 1'b1;
            phase             <= FIRST_PASS;
          end
        end

        FIRST_PASS: begin
          if (flt_done) begin
            filter_finished <= 1'b1;
          end
          if (vit_done) begin
            detector_finished <= 1'b1;
          end
          if (pass_over) begin
            qr_start   <= 1'b1;
            phase      <= BLIND_QR;
          end
        end

        BLIND_QR: begin
          if (qr_done) begin
            bs_start <= 1'b1;
            phase    <= BLIND_SOLVE;
          end
        end

        BLIND_SOLVE: begin
          if (bs_done) begin
            zero_diag_seen    <= zero_diag_seen | zero_diag;
            filter_finished   <= 1'b0;
            detector_finished <= 1'b0;
            vit_mode          <= 2'd0;
            flt_start         <= 1'b1;
            vit_start         <= 1'b1;
            phase             <= SECOND_PASS;
          end
        end

        SECOND_PASS: begin
          if (flt_done) begin
            filter_finished <= 1'b1;
          end
          if (vit_done) begin
            detector_finished <= 1'b1;
          end
          if (pass_over) begin
            phase <= WAIT_REGION;
          end
        end

        // the soft-store region must be free before the last pass starts
        WAIT_REGION: begin
          if (region_free) begin
            filter_finished   <= 1'b0;
            detector_finished <= 1'b0;
            vit_mode          <= 2'd1;
            flt_start         <= 1'b1;
            vit_start         <= 1'b1;
            phase             <= SOFT_PASS;
          end
        end

        SOFT_PASS: begin
          if (flt_done) begin
            filter_finished <= 1'b1;
          end
          if (vit_done) begin
            detector_finished <= 1'b1;
          end
          if (pass_over) begin
            bank_release[bank_select] <= 1'b1;
            bank_select               <= ~bank_select;
            phase                     <= IDLE;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != IDLE);

  // QR pass settings
  // Like the result below, they load through a gate that also opens in a
  // core reset, so that their reset values still apply.
  logic train_qr;
  logic blind_qr;
  logic settings_clk;

  assign train_qr = (phase == CORRELATE) && corr_done;
  assign blind_qr = (phase == FIRST_PASS) && pass_over;

  clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (train_qr || blind_qr || !rst_n),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      row_shift  <= 4'd3;
      row_blind  <= 1'b0;
      qr_first_n <= '0;
      qr_rows    <= '0;
    end else if (train_qr) begin
      row_shift  <= train_shift;
      row_blind  <= 1'b0;
      qr_first_n <= 8'd64;
      qr_rows    <= 8'd23;
    end else begin
      row_shift  <= blind_shift;
      row_blind  <= 1'b1;
      qr_first_n <= 8'd3;
      qr_rows    <= 8'd145;
    end
  end

  // burst result
  logic burst_over;
  logic result_clk;

  assign burst_over = (phase == SOFT_PASS) && pass_over;

  clock_gate u_result_gate (
    .clk     (clk),
    .enable  (burst_over || !rst_n),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= {blind_residual, 3'b000, zero_diag_seen, tsc, slot, lag};
    end
  end

  // Done toggle, one flip per burst that ends. Like the drop count, it holds
  // in the first cycle of a core reset and clears from the second on
  // (specification, section Events between the clocks).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (reset_late) begin
        done_toggle <= 1'b0;
      end
    end else if (burst_over) begin
      done_toggle <= ~done_toggle;
    end
  end

  // Burst figures
  // Each is loaded before the phase that reads it, so none has a reset.
  logic take_bank;
  logic descriptor_clk;
  logic residual_clk;

  assign take_bank = (phase == IDLE) && bank_full[bank_select];

  clock_gate u_descriptor_gate (
    .clk     (clk),
    .enable  (take_bank),
    .scan_en (scan_en),
    .gclk    (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    slot        <= desc_slot[3*bank_select +: 3];
    tsc         <= desc_tsc[3*bank_select +: 3];
    len         <= desc_len[9*bank_select +: 9];
    train_shift <= desc_train_shift[4*bank_select +: 4];
    blind_shift <= desc_blind_shift[4*bank_select +: 4];
    diag_load   <= desc_diag_load[12*bank_select +: 12];
  end

  always_ff @(posedge clk) begin
    if (phase == CORRELATE && corr_done) begin
      lag <= corr_lag;
    end
  end

  clock_gate u_residual_gate (
    .clk     (clk),
    .enable  (phase == BLIND_SOLVE && bs_done),
    .scan_en (scan_en),
    .gclk    (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    blind_residual <= residual;
  end

endmodule
