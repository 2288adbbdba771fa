// Top of the decoder cluster, joining the stream units, the four cores and the test control.
module ldpc_cluster (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [63:0]  m_axis_tdata,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  input  logic         trst_n,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic             port_rst_n;
  logic             top_rst_n;
  logic [3:0]       core_rst_n;

  // SLOT HEADERS
  logic             header_write;
  logic [2:0]       header_slot;
  logic             header_bg;
  logic [8:0]       header_zc;
  logic [3:0]       header_words;
  logic [5:0]       header_lanes;
  logic [5:0]       header_rows;
  logic [3:0]       header_offset;
  logic [5:0]       header_iter_max;
  logic [9:0]       header_sched_len;
  logic [2:0]       ingress_slot;
  logic             ingress_bg;
  logic [8:0]       ingress_zc;
  logic [5:0]       ingress_rows;
  logic [2:0]       dispatch_slot;
  logic             dispatch_bg;
  logic [8:0]       dispatch_zc;
  logic [3:0]       dispatch_words;
  logic [5:0]       dispatch_lanes;
  logic [5:0]       dispatch_rows;
  logic [3:0]       dispatch_offset;
  logic [5:0]       dispatch_iter_max;
  logic [9:0]       dispatch_sched_len;

  // SCHEDULE ENTRIES
  logic             entry_valid;
  logic [2:0]       entry_slot;
  logic [8:0]       entry_index;
  logic [31:0]      entry_data;
  logic             entry_ready;
  logic             sched_read_valid;
  logic [2:0]       sched_read_slot;
  logic [8:0]       sched_read_index;
  logic             sched_data_valid;
  logic [31:0]      sched_data;
  logic             sched_corrected;
  logic             sched_failed;

  // STAGING
  logic             stage_write;
  logic [9:0]       stage_addr;
  logic [255:0]     stage_data;
  logic             stage_read_valid;
  logic [9:0]       stage_read_addr;
  logic             stage_read_grant;
  logic             stage_read_data_valid;
  logic [255:0]     stage_read_data;
  logic [10:0]      read_ptr;
  logic             record_open;
  logic [15:0]      record_tag;
  logic [2:0]       record_slot;
  logic             record_crc24;
  logic [13:0]      record_kprime;
  logic             record_commit;
  logic             record_cancel;
  logic             record_pop;
  logic             records_full;
  logic             staging_empty;
  logic             head_ready;
  logic [15:0]      head_tag;
  logic [2:0]       head_slot;
  logic             head_crc24;
  logic [13:0]      head_kprime;

  // JOBS
  logic             job_done;
  logic [2:0]       job_done_slot;
  logic             rewrite;
  logic [2:0]       rewrite_slot;
  logic             cores_idle;
  logic [3:0][15:0] core_tag;
  logic [3:0][13:0] core_kprime;
  logic [3:0]       core_crc24;
  logic [3:0]       core_ecc_corrected;
  logic [3:0]       core_ecc_failed;
  logic [3:0][8:0]  core_zc;
  logic [3:0][3:0]  core_words;

  // ERROR REPORTS
  logic             report_valid;
  logic [15:0]      report_tag;
  logic [2:0]       report_code;
  logic             report_taken;
  logic             ingress_idle;
  logic             egress_idle;

  // CORE PORTS
  logic [3:0]       job_valid;
  logic [3:0]       job_ready;
  logic             job_bg;
  logic [8:0]       job_zc;
  logic [3:0]       job_words;
  logic [5:0]       job_lanes;
  logic [5:0]       job_rows;
  logic [3:0]       job_offset;
  logic [5:0]       job_iter_max;
  logic [9:0]       job_sched_len;
  logic             job_sched_load;
  logic [3:0]       sch_valid;
  logic [31:0]      sch_data;
  logic [3:0]       llr_valid;
  logic [255:0]     llr_data;
  logic [3:0]       hd_ready;
  logic [3:0]       hd_valid;
  logic [3:0][31:0] hd_data;
  logic [3:0]       hd_last;
  logic [3:0][5:0]  hd_iterations;
  logic [3:0]       hd_parity_ok;
  logic [2:0][7:0]  core_scan;

  // TEST CONTROL
  logic             bist_req;
  logic             bist_ack;
  logic             bist_running;
  logic             bist_done;
  logic             bist_refused;
  logic [159:0]     bist_result;
  logic [10:0]      test_ctrl;
  logic             ingress_hold;
  logic             bist_complete;
  logic             core_bist_start;
  logic [3:0]       core_inject_en;
  logic [5:0]       core_inject_sel;
  logic [3:0]       core_bist_done;
  logic [151:0]     core_bist_fail;
  logic [3:0]       core_start;
  logic [3:0]       core_inject_en_q;
  logic [5:0]       core_inject_sel_q;
  logic [3:0]       core_done;
  logic [151:0]     core_fail;
  logic             top_bist_en;
  logic             top_bist_we;
  logic [10:0]      top_bist_addr;
  logic             top_bist_data;
  logic             top_bist_expect;
  logic             top_bist_ce_long;
  logic             top_bist_cmp_long;
  logic             top_bist_ce_short;
  logic             top_bist_cmp_short;
  logic [7:0]       top_bist_flip;
  logic [7:0]       top_bist_err;

  // RESET
  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .top_rst_n(top_rst_n),
    .core_rst_n(core_rst_n)
  );

  // INGRESS
  ingress u_ingress (
    .clk(clk),
    .rst_n(top_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .header_write(header_write),
    .header_slot(header_slot),
    .header_bg(header_bg),
    .header_zc(header_zc),
    .header_words(header_words),
    .header_lanes(header_lanes),
    .header_rows(header_rows),
    .header_offset(header_offset),
    .header_iter_max(header_iter_max),
    .header_sched_len(header_sched_len),
    .lookup_slot(ingress_slot),
    .lookup_bg(ingress_bg),
    .lookup_zc(ingress_zc),
    .lookup_rows(ingress_rows),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .entry_ready(entry_ready),
    .stage_write(stage_write),
    .stage_addr(stage_addr),
    .stage_data(stage_data),
    .read_ptr(read_ptr),
    .record_open(record_open),
    .record_tag(record_tag),
    .record_slot(record_slot),
    .record_crc24(record_crc24),
    .record_kprime(record_kprime),
    .record_commit(record_commit),
    .record_cancel(record_cancel),
    .records_full(records_full),
    .job_done(job_done),
    .job_done_slot(job_done_slot),
    .rewrite(rewrite),
    .rewrite_slot(rewrite_slot),
    .report_valid(report_valid),
    .report_tag(report_tag),
    .report_code(report_code),
    .report_taken(report_taken),
    .ingress_hold(ingress_hold),
    .bist_complete(bist_complete),
    .ingress_idle(ingress_idle)
  );

  // SCHEDULE STORE
  sched_store u_sched_store (
    .clk(clk),
    .rst_n(top_rst_n),
    .ecc_flip(test_ctrl[10:9]),
    .header_write(header_write),
    .header_slot(header_slot),
    .header_bg(header_bg),
    .header_zc(header_zc),
    .header_words(header_words),
    .header_lanes(header_lanes),
    .header_rows(header_rows),
    .header_offset(header_offset),
    .header_iter_max(header_iter_max),
    .header_sched_len(header_sched_len),
    .ingress_slot(ingress_slot),
    .ingress_bg(ingress_bg),
    .ingress_zc(ingress_zc),
    .ingress_rows(ingress_rows),
    .dispatch_slot(dispatch_slot),
    .dispatch_bg(dispatch_bg),
    .dispatch_zc(dispatch_zc),
    .dispatch_words(dispatch_words),
    .dispatch_lanes(dispatch_lanes),
    .dispatch_rows(dispatch_rows),
    .dispatch_offset(dispatch_offset),
    .dispatch_iter_max(dispatch_iter_max),
    .dispatch_sched_len(dispatch_sched_len),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_index(entry_index),
    .entry_data(entry_data),
    .entry_ready(entry_ready),
    .read_valid(sched_read_valid),
    .read_slot(sched_read_slot),
    .read_index(sched_read_index),
    .read_data_valid(sched_data_valid),
    .read_data(sched_data),
    .read_corrected(sched_corrected),
    .read_failed(sched_failed),
    .bist_en(top_bist_en),
    .bist_ce(top_bist_ce_long),
    .bist_we(top_bist_we),
    .bist_addr(top_bist_addr),
    .bist_data(top_bist_data),
    .bist_flip(top_bist_flip[5:4]),
    .bist_cmp(top_bist_cmp_long),
    .bist_expect(top_bist_expect),
    .bist_err(top_bist_err[5:4])
  );

  // STAGING
  staging u_staging (
    .clk(clk),
    .rst_n(top_rst_n),
    .write_valid(stage_write),
    .write_addr(stage_addr),
    .write_data(stage_data),
    .read_valid(stage_read_valid),
    .read_addr(stage_read_addr),
    .read_grant(stage_read_grant),
    .read_data_valid(stage_read_data_valid),
    .read_data(stage_read_data),
    .record_open(record_open),
    .open_tag(record_tag),
    .open_slot(record_slot),
    .open_crc24(record_crc24),
    .open_kprime(record_kprime),
    .record_commit(record_commit),
    .record_cancel(record_cancel),
    .record_pop(record_pop),
    .records_full(records_full),
    .staging_empty(staging_empty),
    .head_ready(head_ready),
    .head_tag(head_tag),
    .head_slot(head_slot),
    .head_crc24(head_crc24),
    .head_kprime(head_kprime),
    .bist_en(top_bist_en),
    .bist_ce(top_bist_ce_short),
    .bist_we(top_bist_we),
    .bist_addr(top_bist_addr[7:0]),
    .bist_data(top_bist_data),
    .bist_flip(top_bist_flip[3:0]),
    .bist_cmp(top_bist_cmp_short),
    .bist_expect(top_bist_expect),
    .bist_err(top_bist_err[3:0])
  );

  // DISPATCH
  dispatch u_dispatch (
    .clk(clk),
    .rst_n(top_rst_n),
    .scan_en(scan_en),
    .head_ready(head_ready),
    .head_tag(head_tag),
    .head_slot(head_slot),
    .head_crc24(head_crc24),
    .head_kprime(head_kprime),
    .record_pop(record_pop),
    .read_valid(stage_read_valid),
    .read_addr(stage_read_addr),
    .read_grant(stage_read_grant),
    .read_data_valid(stage_read_data_valid),
    .read_data(stage_read_data),
    .read_ptr(read_ptr),
    .lookup_slot(dispatch_slot),
    .slot_bg(dispatch_bg),
    .slot_zc(dispatch_zc),
    .slot_words(dispatch_words),
    .slot_lanes(dispatch_lanes),
    .slot_rows(dispatch_rows),
    .slot_offset(dispatch_offset),
    .slot_iter_max(dispatch_iter_max),
    .slot_sched_len(dispatch_sched_len),
    .sched_read_valid(sched_read_valid),
    .sched_read_slot(sched_read_slot),
    .sched_read_index(sched_read_index),
    .sched_data_valid(sched_data_valid),
    .sched_data(sched_data),
    .sched_corrected(sched_corrected),
    .sched_failed(sched_failed),
    .job_done(job_done),
    .job_done_slot(job_done_slot),
    .rewrite(rewrite),
    .rewrite_slot(rewrite_slot),
    .bist_complete(bist_complete),
    .cores_idle(cores_idle),
    .core_tag(core_tag),
    .core_kprime(core_kprime),
    .core_crc24(core_crc24),
    .core_ecc_corrected(core_ecc_corrected),
    .core_ecc_failed(core_ecc_failed),
    .core_zc(core_zc),
    .core_words(core_words),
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
    .core_bist_start(core_bist_start),
    .core_inject_en(core_inject_en),
    .core_inject_sel(core_inject_sel),
    .bist_start(core_start),
    .bist_inject_en(core_inject_en_q),
    .bist_inject_sel(core_inject_sel_q),
    .bist_done(core_done),
    .bist_fail(core_fail),
    .core_bist_done(core_bist_done),
    .core_bist_fail(core_bist_fail)
  );

  // EGRESS
  egress u_egress (
    .clk(clk),
    .rst_n(top_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .hd_ready(hd_ready),
    .hd_valid(hd_valid),
    .hd_data(hd_data),
    .hd_last(hd_last),
    .hd_iterations(hd_iterations),
    .hd_parity_ok(hd_parity_ok),
    .core_tag(core_tag),
    .core_kprime(core_kprime),
    .core_crc24(core_crc24),
    .core_ecc_corrected(core_ecc_corrected),
    .core_ecc_failed(core_ecc_failed),
    .core_zc(core_zc),
    .core_words(core_words),
    .report_valid(report_valid),
    .report_tag(report_tag),
    .report_code(report_code),
    .report_taken(report_taken),
    .egress_idle(egress_idle),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .bist_en(top_bist_en),
    .bist_ce(top_bist_ce_short),
    .bist_we(top_bist_we),
    .bist_addr(top_bist_addr[7:0]),
    .bist_data(top_bist_data),
    .bist_flip(top_bist_flip[7:6]),
    .bist_cmp(top_bist_cmp_short),
    .bist_expect(top_bist_expect),
    .bist_err(top_bist_err[7:6])
  );

  // CORES
  // Chain i runs from scan_in[i] through u_core0 to u_core3 to scan_out[i]. The flow inserts the top segments.
  ldpc_core u_core0 (
    .clk(clk),
    .rst_n(core_rst_n[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(core_scan[0]),
    .job_valid(job_valid[0]),
    .job_ready(job_ready[0]),
    .job_bg(job_bg),
    .job_zc(job_zc),
    .job_words(job_words),
    .job_lanes(job_lanes),
    .job_rows(job_rows),
    .job_offset(job_offset),
    .job_iter_max(job_iter_max),
    .job_sched_len(job_sched_len),
    .job_sched_load(job_sched_load),
    .sch_valid(sch_valid[0]),
    .sch_data(sch_data),
    .llr_valid(llr_valid[0]),
    .llr_data(llr_data),
    .hd_ready(hd_ready[0]),
    .hd_valid(hd_valid[0]),
    .hd_data(hd_data[0]),
    .hd_last(hd_last[0]),
    .hd_iterations(hd_iterations[0]),
    .hd_parity_ok(hd_parity_ok[0]),
    .bist_start(core_start[0]),
    .bist_inject_en(core_inject_en_q[0]),
    .bist_inject_sel(core_inject_sel_q),
    .bist_done(core_done[0]),
    .bist_fail(core_fail[38*0 +: 38])
  );

  ldpc_core u_core1 (
    .clk(clk),
    .rst_n(core_rst_n[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(core_scan[0]),
    .scan_out(core_scan[1]),
    .job_valid(job_valid[1]),
    .job_ready(job_ready[1]),
    .job_bg(job_bg),
    .job_zc(job_zc),
    .job_words(job_words),
    .job_lanes(job_lanes),
    .job_rows(job_rows),
    .job_offset(job_offset),
    .job_iter_max(job_iter_max),
    .job_sched_len(job_sched_len),
    .job_sched_load(job_sched_load),
    .sch_valid(sch_valid[1]),
    .sch_data(sch_data),
    .llr_valid(llr_valid[1]),
    .llr_data(llr_data),
    .hd_ready(hd_ready[1]),
    .hd_valid(hd_valid[1]),
    .hd_data(hd_data[1]),
    .hd_last(hd_last[1]),
    .hd_iterations(hd_iterations[1]),
    .hd_parity_ok(hd_parity_ok[1]),
    .bist_start(core_start[1]),
    .bist_inject_en(core_inject_en_q[1]),
    .bist_inject_sel(core_inject_sel_q),
    .bist_done(core_done[1]),
    .bist_fail(core_fail[38*1 +: 38])
  );

  ldpc_core u_core2 (
    .clk(clk),
    .rst_n(core_rst_n[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(core_scan[1]),
    .scan_out(core_scan[2]),
    .job_valid(job_valid[2]),
    .job_ready(job_ready[2]),
    .job_bg(job_bg),
    .job_zc(job_zc),
    .job_words(job_words),
    .job_lanes(job_lanes),
    .job_rows(job_rows),
    .job_offset(job_offset),
    .job_iter_max(job_iter_max),
    .job_sched_len(job_sched_len),
    .job_sched_load(job_sched_load),
    .sch_valid(sch_valid[2]),
    .sch_data(sch_data),
    .llr_valid(llr_valid[2]),
    .llr_data(llr_data),
    .hd_ready(hd_ready[2]),
    .hd_valid(hd_valid[2]),
    .hd_data(hd_data[2]),
    .hd_last(hd_last[2]),
    .hd_iterations(hd_iterations[2]),
    .hd_parity_ok(hd_parity_ok[2]),
    .bist_start(core_start[2]),
    .bist_inject_en(core_inject_en_q[2]),
    .bist_inject_sel(core_inject_sel_q),
    .bist_done(core_done[2]),
    .bist_fail(core_fail[38*2 +: 38])
  );

  ldpc_core u_core3 (
    .clk(clk),
    .rst_n(core_rst_n[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(core_scan[2]),
    .scan_out(scan_out),
    .job_valid(job_valid[3]),
    .job_ready(job_ready[3]),
    .job_bg(job_bg),
    .job_zc(job_zc),
    .job_words(job_words),
    .job_lanes(job_lanes),
    .job_rows(job_rows),
    .job_offset(job_offset),
    .job_iter_max(job_iter_max),
    .job_sched_len(job_sched_len),
    .job_sched_load(job_sched_load),
    .sch_valid(sch_valid[3]),
    .sch_data(sch_data),
    .llr_valid(llr_valid[3]),
    .llr_data(llr_data),
    .hd_ready(hd_ready[3]),
    .hd_valid(hd_valid[3]),
    .hd_data(hd_data[3]),
    .hd_last(hd_last[3]),
    .hd_iterations(hd_iterations[3]),
    .hd_parity_ok(hd_parity_ok[3]),
    .bist_start(core_start[3]),
    .bist_inject_en(core_inject_en_q[3]),
    .bist_inject_sel(core_inject_sel_q),
    .bist_done(core_done[3]),
    .bist_fail(core_fail[38*3 +: 38])
  );
  // TEST ACCESS
  tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_req(bist_req),
    .bist_ack(bist_ack),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_result(bist_result),
    .test_ctrl(test_ctrl)
  );

  bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(top_rst_n),
    .bist_req(bist_req),
    .bist_ack(bist_ack),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_refused(bist_refused),
    .bist_result(bist_result),
    .test_ctrl(test_ctrl),
    .cores_idle(cores_idle),
    .staging_empty(staging_empty),
    .egress_idle(egress_idle),
    .ingress_idle(ingress_idle),
    .ingress_hold(ingress_hold),
    .bist_complete(bist_complete),
    .core_bist_start(core_bist_start),
    .core_inject_en(core_inject_en),
    .core_inject_sel(core_inject_sel),
    .core_bist_done(core_bist_done),
    .core_bist_fail(core_bist_fail),
    .top_bist_en(top_bist_en),
    .top_bist_we(top_bist_we),
    .top_bist_addr(top_bist_addr),
    .top_bist_data(top_bist_data),
    .top_bist_expect(top_bist_expect),
    .top_bist_ce_long(top_bist_ce_long),
    .top_bist_cmp_long(top_bist_cmp_long),
    .top_bist_ce_short(top_bist_ce_short),
    .top_bist_cmp_short(top_bist_cmp_short),
    .top_bist_flip(top_bist_flip),
    .top_bist_err(top_bist_err)
  );

endmodule
