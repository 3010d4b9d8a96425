// Unit testbench of the correlator with its sample buffers and cross-correlation store
module correlator_tb;

  localparam int MAX_CASES = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        start = 1'b0;
  logic [2:0]  tsc = '0;
  logic [8:0]  len = '0;
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic [31:0] rd_data_p0;
  logic [31:0] rd_data_p1;
  logic        xc_req;
  logic        xc_we;
  logic [5:0]  xc_addr;
  logic [63:0] xc_wdata;
  logic [63:0] xc_rdata;
  logic        done;
  logic [5:0]  lag;

  // the bench loads the buffers and checks the store through its own ports
  logic        load_en = 1'b0;
  logic [7:0]  load_addr = '0;
  logic [31:0] load_data [2];
  logic        bench_owns_store = 1'b0;
  logic        bench_req = 1'b0;
  logic        bench_we = 1'b0;
  logic [5:0]  bench_addr = '0;
  logic [63:0] bench_wdata = '0;

  correlator dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start(start),
    .tsc(tsc),
    .len(len),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data_p0(rd_data_p0),
    .rd_data_p1(rd_data_p1),
    .xc_req(xc_req),
    .xc_we(xc_we),
    .xc_addr(xc_addr),
    .xc_wdata(xc_wdata),
    .xc_rdata(xc_rdata),
    .done(done),
    .lag(lag)
  );

  sbuf_ram u_sbuf_p0 (
    .clk(clk),
    .scan_en(1'b0),
    .wr_en(load_en),
    .wr_addr(load_addr),
    .wr_data(load_data[0]),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data_p0)
  );

  sbuf_ram u_sbuf_p1 (
    .clk(clk),
    .scan_en(1'b0),
    .wr_en(load_en),
    .wr_addr(load_addr),
    .wr_data(load_data[1]),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data_p1)
  );

  sram_64x64 u_xcorr_ram (
    .clk(clk),
    .scan_en(1'b0),
    .req(bench_owns_store ? bench_req : xc_req),
    .we(bench_owns_store ? bench_we : xc_we),
    .addr(bench_owns_store ? bench_addr : xc_addr),
    .wdata(bench_owns_store ? bench_wdata : xc_wdata),
    .rdata(xc_rdata)
  );

  // 143 MHz
  always #3.4965 clk = ~clk;

  // vectors
  logic [31:0] cases [MAX_CASES];
  logic [31:0] buffers [MAX_CASES * 512];
  logic [63:0] store [MAX_CASES * 64];
  logic [31:0] meta [1];
  int          case_count = 0;
  int          errors = 0;
  int          longest = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // the correlator may touch neither port outside a run
  logic running = 1'b0;

  always @(posedge clk) begin
    if (rst_n && !running && (rd_en || xc_req)) begin
      fail("port access outside a run");
    end
    if (rd_en && (rd_addr < 8'd61 || rd_addr > 8'd149)) begin
      fail($sformatf("read of address %0d", rd_addr));
    end
    if (done && !running) begin
      fail("done outside a run");
    end
  end

  // inputs change just after the clock edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic load_case(input int index);
    for (int m = 0; m < 256; m++) begin
      step();
      load_en = 1'b1;
      load_addr = 8'(m);
      load_data[0] = buffers[index * 512 + m];
      load_data[1] = buffers[index * 512 + 256 + m];
    end
    step();
    load_en = 1'b0;

    // old contents that every run must overwrite
    bench_owns_store = 1'b1;
    for (int word = 0; word < 64; word++) begin
      step();
      bench_req = 1'b1;
      bench_we = 1'b1;
      bench_addr = 6'(word);
      bench_wdata = {32'hdeadbeef, 26'd0, 6'(word)};
    end
    step();
    bench_req = 1'b0;
    bench_owns_store = 1'b0;
    step();
  endtask

  task automatic run_case(input int index, input int abort_after);
    int cycles;
    logic [31:0] header;
    header = cases[index];
    step();
    start = 1'b1;
    tsc = header[2:0];
    len = header[11:3];
    running = 1'b1;
    step();
    start = 1'b0;
    // the inputs may change once the run has started
    tsc = ~header[2:0];
    len = 9'd0;
    cycles = 1;
    while (!done) begin
      step();
      cycles++;
      // a start during a run is ignored
      if (index == 2 && cycles == 300) begin
        start = 1'b1;
      end else begin
        start = 1'b0;
      end
      if (abort_after > 0 && cycles == abort_after) begin
        rst_n = 1'b0;
        repeat (4) step();
        rst_n = 1'b1;
        running = 1'b0;
        return;
      end
      if (cycles > 2000) begin
        fail("no done");
        running = 1'b0;
        return;
      end
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    step();
    running = 1'b0;
    if (done) begin
      fail("done longer than one cycle");
    end
    if (lag !== header[17:12]) begin
      fail($sformatf("case %0d: lag %0d, expected %0d", index, lag, header[17:12]));
    end
  endtask

  task automatic check_store(input int index);
    bench_owns_store = 1'b1;
    for (int word = 0; word < 66; word++) begin
      step();
      bench_req = word < 64;
      bench_we = 1'b0;
      bench_addr = 6'(word);
      if (word >= 2) begin
        if (xc_rdata !== store[index * 64 + word - 2]) begin
          fail($sformatf("case %0d word %0d: %h, expected %h", index, word - 2, xc_rdata, store[index * 64 + word - 2]));
        end
      end
    end
    step();
    bench_req = 1'b0;
    bench_owns_store = 1'b0;
  endtask

  initial begin
    string directory;
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/unit_front/correlator";
    end
    $readmemh({directory, "/cases.hex"}, cases);
    $readmemh({directory, "/buffers.hex"}, buffers);
    $readmemh({directory, "/store.hex"}, store);
    $readmemh({directory, "/meta.hex"}, meta);
    case_count = int'(meta[0]);
    if (case_count == 0 || case_count > MAX_CASES) begin
      $display("BENCH FAIL: no vectors in %s", directory);
      $finish;
    end

    repeat (4) step();
    rst_n = 1'b1;

    for (int index = 0; index < case_count; index++) begin
      load_case(index);
      // runs cut by a reset in the correlation and in the search
      if (index == 0) begin
        run_case(index, 200);
      end
      if (index == 1) begin
        run_case(index, 600);
      end
      run_case(index, 0);
      check_store(index);
    end

    $display("correlator: %0d cases, %0d cycles from start to done", case_count, longest);
    $display("FIGURE correlator_cycles %0d", longest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
