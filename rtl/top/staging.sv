// Circular buffer of LLR beats in four banks, with the records of the staged blocks.
module staging (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         write_valid,
  input  logic [9:0]   write_addr,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [9:0]   read_addr,
  output logic         read_grant,
  output logic         read_data_valid,
  output logic [255:0] read_data,

  input  logic         record_open,
  input  logic [15:0]  open_tag,
  input  logic [2:0]   open_slot,
  input  logic         open_crc24,
  input  logic [13:0]  open_kprime,
  input  logic         record_commit,
  input  logic         record_cancel,
  input  logic         record_pop,
  output logic         records_full,
  output logic         staging_empty,
  output logic         head_ready,
  output logic [15:0]  head_tag,
  output logic [2:0]   head_slot,
  output logic         head_crc24,
  output logic [13:0]  head_kprime,

  input  logic         bist_en,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic [3:0]   bist_flip,
  input  logic         bist_cmp,
  input  logic         bist_expect,
  output logic [3:0]   bist_err
);

  // BANK ARBITRATION
  // Beat a sits in bank a[1:0], row a[9:2]. The ingress write never waits, and a read that
  // meets it on one bank is retried in the next cycle.
  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [7:0]   bank_addr [4];
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata [4];

  assign read_grant = read_valid && !(write_valid && (write_addr[1:0] == read_addr[1:0]));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_hit[b] = write_valid && (write_addr[1:0] == 2'(b));
      read_hit[b]  = read_grant && (read_addr[1:0] == 2'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
    end else begin
      bank_ce <= write_hit | read_hit;
      bank_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_addr[b] <= write_hit[b] ? write_addr[9:2] : read_addr[9:2];
    end
    bank_wdata <= write_data;
  end

  // MACROS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_sp #(.DEPTH(256), .WIDTH(256)) u_bank (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b]),
      .bist_en(bist_en),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_flip(bist_flip[b]),
      .bist_cmp(bist_cmp),
      .bist_expect(bist_expect),
      .bist_err(bist_err[b])
    );
  end

  // READ PIPELINE
  logic       read_valid_1;
  logic       read_valid_2;
  logic [1:0] read_bank_1;
  logic [1:0] read_bank_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_1    <= 1'b0;
      read_valid_2    <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_valid_1    <= read_grant;
      read_valid_2    <= read_valid_1;
      read_data_valid <= read_valid_2;
    end
  end

  // The bank is chosen ahead of the output register; its 218 ps clock-to-output leaves room for the 4:1 mux.
  always_ff @(posedge clk) begin
    read_bank_1 <= read_addr[1:0];
    read_bank_2 <= read_bank_1;
    read_data   <= bank_rdata[read_bank_2];
  end

  // RECORDS
  // Two records in arrival order: the head streams to a core while the tail arrives.
  logic [15:0] record_tag    [2];
  logic [2:0]  record_slot   [2];
  logic        record_crc24  [2];
  logic [13:0] record_kprime [2];
  logic [1:0]  record_done;
  logic [1:0]  record_count;
  logic        head_index;
  logic        tail_index;

  always_ff @(posedge clk) begin
    if (record_open) begin
      record_tag[tail_index]    <= open_tag;
      record_slot[tail_index]   <= open_slot;
      record_crc24[tail_index]  <= open_crc24;
      record_kprime[tail_index] <= open_kprime;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= 2'd0;
      record_done  <= 2'b00;
      head_index   <= 1'b0;
      tail_index   <= 1'b0;
    end else begin
      record_count <= record_count + {1'b0, record_open} - {1'b0, record_cancel} - {1'b0, record_pop};
      if (record_open) begin
        record_done[tail_index] <= 1'b0;
      end
      if (record_open || record_cancel) begin
        tail_index <= !tail_index;
      end
      if (record_commit) begin
        record_done[!tail_index] <= 1'b1;
      end
      if (record_pop) begin
        record_done[head_index] <= 1'b0;
        head_index              <= !head_index;
      end
    end
  end

  assign records_full  = (record_count == 2'd2);
  assign staging_empty = (record_count == 2'd0);
  assign head_ready    = (record_count != 2'd0) && record_done[head_index];
  assign head_tag      = record_tag[head_index];
  assign head_slot     = record_slot[head_index];
  assign head_crc24    = record_crc24[head_index];
  assign head_kprime   = record_kprime[head_index];

endmodule
