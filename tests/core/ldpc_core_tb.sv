`timescale 1ns/1ps

module ldpc_core_tb;

  localparam int LANES   = 32;
  localparam int TIMEOUT = 400000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               job_valid = 1'b0;
  logic               job_ready;
  logic               job_bg = 1'b0;
  logic [8:0]         job_zc = '0;
  logic [3:0]         job_words = '0;
  logic [5:0]         job_lanes = '0;
  logic [5:0]         job_rows = '0;
  logic [3:0]         job_offset = '0;
  logic [5:0]         job_iter_max = '0;
  logic [9:0]         job_sched_len = '0;
  logic               job_sched_load = 1'b0;
  logic               sch_valid = 1'b0;
  logic [31:0]        sch_data = '0;
  logic               llr_valid = 1'b0;
  logic [8*LANES-1:0] llr_data = '0;
  logic               hd_ready = 1'b0;
  logic               bist_start = 1'b0;
  logic               bist_inject_en = 1'b0;
  logic [5:0]         bist_inject_sel = '0;
  logic               hd_valid;
  logic [LANES-1:0]   hd_data;
  logic               hd_last;
  logic [5:0]         hd_iterations;
  logic               hd_parity_ok;
  logic               bist_done;
  logic [37:0]        bist_fail;
  logic [7:0]         scan_out;

  always #0.5 clk = !clk;

  ldpc_core dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_bg(job_bg),
    .job_zc(job_zc),
    .job_words(job_words),
    .job_lanes(job_lanes),
    .job_rows(job_rows),
    .job_offset(job_offset),
    .job_iter_max(job_iter_max),
    .job_sched_len(job_sched_len),
    .job_sched_load(job_sched_load),
    .sch_valid(sch_valid),
    .sch_data(sch_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .hd_ready(hd_ready),
    .hd_valid(hd_valid),
    .hd_data(hd_data),
    .hd_last(hd_last),
    .hd_iterations(hd_iterations),
    .hd_parity_ok(hd_parity_ok),
    .bist_start(bist_start),
    .bist_inject_en(bist_inject_en),
    .bist_inject_sel(bist_inject_sel),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // VECTORS
  int           fields [8];     // bg, zc, words, lanes, rows, offset, iter_max, sched_len
  int           expect_iterations;
  int           expect_parity;
  logic [31:0]  schedule [512];
  logic [255:0] channel [68*12];
  logic [31:0]  expected [22*12];
  int           errors = 0;
  int           faults [5] = '{0, 7, 8, 33, 37};    // macros given a BIST fault
  int           cycle = 0;
  bit           gaps;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic read_vectors(input string folder);
    int handle;
    int count;
    handle = $fopen({folder, "/job.hex"}, "r");
    if (handle == 0) $fatal(1, "no vectors in %s", folder);
    count = $fscanf(handle, "%h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2], fields[3],
                    fields[4], fields[5], fields[6], fields[7]);
    $fclose(handle);
    handle = $fopen({folder, "/result.txt"}, "r");
    count = $fscanf(handle, "%d %d", expect_iterations, expect_parity);
    $fclose(handle);
    $readmemh({folder, "/sched.hex"}, schedule);
    $readmemh({folder, "/llr.hex"}, channel);
    $readmemh({folder, "/hd.hex"}, expected);
  endtask

  // JOB
  task automatic run_job(input string folder, input bit load_schedule, input int abort_after, output int latency);
    int kb;
    int words;
    int total;
    int received;
    int loaded;
    bit ready_seen;
    read_vectors(folder);
    kb    = fields[0] == 0 ? 22 : 10;
    words = fields[2];
    total = (kb + fields[4]) * words;

    while (!job_ready) @(negedge clk);
    @(negedge clk);
    job_valid      = 1'b1;
    job_bg         = fields[0][0];
    job_zc         = 9'(fields[1]);
    job_words      = 4'(fields[2]);
    job_lanes      = 6'(fields[3]);
    job_rows       = 6'(fields[4]);
    job_offset     = 4'(fields[5]);
    job_iter_max   = 6'(fields[6]);
    job_sched_len  = 10'(fields[7]);
    job_sched_load = load_schedule;
    @(negedge clk);
    job_valid = 1'b0;

    if (load_schedule) begin
      for (int e = 0; e < fields[7]; e++) begin
        sch_valid = 1'b1;
        sch_data  = schedule[e];
        @(negedge clk);
      end
      sch_valid = 1'b0;
    end

    for (int n = 0; n < total; n++) begin
      while (gaps && $urandom_range(3) == 0) begin
        llr_valid = 1'b0;
        @(negedge clk);
      end
      llr_valid = 1'b1;
      llr_data  = channel[n];
      @(negedge clk);
    end
    llr_valid = 1'b0;
    loaded    = cycle;

    // A reset in mid-decode abandons the job.
    if (abort_after > 0) begin
      repeat (abort_after) @(negedge clk);
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      rst_n = 1'b1;
      latency = 0;
      $display("%s: reset after %0d cycles of decoding", folder, abort_after);
      return;
    end

    // Words cross when hd_valid meets the core's registered copy of hd_ready.
    received   = 0;
    ready_seen = 1'b0;
    while (!hd_valid) @(negedge clk);
    latency = cycle - loaded;
    repeat (gaps ? $urandom_range(20) : 0) @(negedge clk);
    hd_ready = 1'b1;
    while (received < kb * words) begin
      @(posedge clk);
      if (hd_valid && ready_seen) begin
        if (hd_data !== expected[received]) begin
          if (errors < 10) $display("word %0d: got %h expected %h", received, hd_data, expected[received]);
          errors++;
        end
        if (hd_last !== (received == kb * words - 1)) begin
          $display("hd_last wrong at word %0d", received);
          errors++;
        end
        if (hd_last && (hd_iterations != 6'(expect_iterations) || hd_parity_ok != expect_parity[0])) begin
          $display("status: iterations %0d parity_ok %0d, expected %0d %0d",
                   hd_iterations, hd_parity_ok, expect_iterations, expect_parity);
          errors++;
        end
        received++;
      end else if (ready_seen && received > 0) begin
        $display("gap in the hard decisions at word %0d", received);
        errors++;
      end
      ready_seen = hd_ready;
      @(negedge clk);
    end
    hd_ready = 1'b0;
    $display("%s: iterations %0d parity_ok %0d decode %0d cycles", folder, hd_iterations, hd_parity_ok, latency);
  endtask

  // MEMORY BIST
  task automatic run_bist(input bit inject, input int macro);
    int waited;
    @(negedge clk);
    bist_inject_en  = inject;
    bist_inject_sel = 6'(macro);
    bist_start      = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    waited     = 0;
    repeat (4) @(negedge clk);
    while (!bist_done && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    if (!bist_done || bist_fail != (inject ? 38'd1 << macro : 38'd0)) begin
      $display("BIST with fault in macro %0d: done %b fail %h", inject ? macro : -1, bist_done, bist_fail);
      errors++;
    end
    bist_inject_en = 1'b0;
  endtask

  // RUNS
  initial begin
    string first;
    string second;
    int    latency_first;
    int    iterations_first;
    int    latency_second;
    int    abort_after;
    gaps = $test$plusargs("gaps");
    if (!$value$plusargs("first=%s", first)) $fatal(1, "give +first=FOLDER");
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    if ($test$plusargs("bist")) begin
      run_bist(1'b0, 0);
      foreach (faults[i]) run_bist(1'b1, faults[i]);
      $display("BIST: pass run and %0d fault injections done", $size(faults));
    end
    if ($value$plusargs("abort=%d", abort_after)) begin
      run_job(first, 1'b1, abort_after, latency_first);
    end
    run_job(first, 1'b1, 0, latency_first);
    iterations_first = expect_iterations;
    if ($value$plusargs("second=%s", second)) begin
      run_job(second, $test$plusargs("reload"), 0, latency_second);
      if (expect_iterations != iterations_first) begin
        $display("cycles per iteration %0d",
                 (latency_second - latency_first) / (expect_iterations - iterations_first));
      end
    end
    if (errors == 0) begin
      $display("CORE PASS");
    end else begin
      $display("CORE FAIL, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (TIMEOUT) @(posedge clk);
    $display("CORE FAIL, timeout");
    $finish;
  end

endmodule
