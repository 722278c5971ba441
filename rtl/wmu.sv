module wmu #(
  parameter int MISS_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // status
  output logic         stat_ecc_corrected,
  output logic         stat_ecc_uncorrectable,

  // crossbar requests, west edge
  input  logic         xbar_req_valid,
  output logic         xbar_req_ready,
  input  logic [1:0]   xbar_req_op,
  input  logic [34:0]  xbar_req_addr,
  input  logic [31:0]  xbar_req_mask,
  input  logic [255:0] xbar_req_data,

  // fill requests and DRAM returns, east edge
  output logic         fill_req_valid,
  input  logic         fill_req_ready,
  output logic [5:0]   fill_req_id,
  output logic [32:0]  fill_req_line,
  output logic [3:0]   fill_req_sectors,
  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [5:0]   fill_rsp_id,
  input  logic [1:0]   fill_rsp_sector,
  input  logic [255:0] fill_rsp_data,
  input  logic [31:0]  fill_rsp_check,

  // L2 data bank, north edge
  input  logic         l2_rd_valid,
  output logic         l2_rd_ready,
  input  logic [5:0]   l2_rd_id,
  input  logic [1:0]   l2_rd_sector,
  input  logic [255:0] l2_rd_data,
  input  logic [31:0]  l2_rd_check,
  output logic         l2_wr_valid,
  input  logic         l2_bank_free,
  output logic [34:0]  l2_wr_addr,
  output logic [255:0] l2_wr_data,
  output logic [31:0]  l2_wr_check
);

  import wmu_pkg::*;

  logic rst_sync;
  logic rst_gate;

  wmu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync  (rst_sync),
    .rst_gate  (rst_gate)
  );

  // scan chains are stitched in layout
  assign scan_out = 16'h0000;

  // ingress
  logic        head_valid;
  logic [32:0] head_line_address;
  logic        w1_advance;
  logic        w1_valid;
  logic [34:0] w1_address;
  logic [31:0] w1_mask;
  logic [255:0] w1_data;
  logic        w1_write;
  logic        w1_full;
  logic        w1_leave;
  logic        ecc_enable;
  logic [15:0] merge_timeout_next;
  logic [6:0]  drain_watermark_next;

  wmu_ingress u_ingress (
    .clk                  (clk),
    .rst_sync             (rst_sync),
    .rst_gate             (rst_gate),
    .scan_en              (scan_en),
    .xbar_req_valid       (xbar_req_valid),
    .xbar_req_ready       (xbar_req_ready),
    .xbar_req_op          (xbar_req_op),
    .xbar_req_addr        (xbar_req_addr),
    .xbar_req_mask        (xbar_req_mask),
    .xbar_req_data        (xbar_req_data),
    .head_valid           (head_valid),
    .head_line_address    (head_line_address),
    .w1_advance           (w1_advance),
    .w1_valid             (w1_valid),
    .w1_address           (w1_address),
    .w1_mask              (w1_mask),
    .w1_data              (w1_data),
    .w1_write             (w1_write),
    .w1_full              (w1_full),
    .w1_leave             (w1_leave),
    .ecc_enable           (ecc_enable),
    .merge_timeout_next   (merge_timeout_next),
    .drain_watermark_next (drain_watermark_next)
  );

  // line directory
  logic        entry_match;
  logic        entry_free;
  logic        entry_release;
  logic [5:0]  entry_release_line;
  logic        allocate_entry;
  logic [5:0]  allocate_line;
  logic [3:0]  allocate_wanted;
  logic [32:0] allocate_address;
  logic [5:0]  allocate_id;
  logic [5:0]  w2_entry;
  logic        w2_entry_live;
  logic        w2_load;
  logic [5:0]  w2_load_line;
  logic        w2_load_first;
  logic        w2_valid;
  logic [5:0]  w2_line;
  logic [1:0]  w2_sector;
  logic        w2_full;
  logic [31:0] w2_mask;
  logic [255:0] w2_data;
  logic        w2_join;
  logic        w2_done;
  logic        w2_write;
  logic        direct_room;
  logic        direct_load;
  logic [DIRECT_DEPTH-1:0]       direct_queue_valid;
  logic [DIRECT_DEPTH-1:0][32:0] direct_queue_line_address;
  logic        drain_read;
  logic        drain_hold;
  logic [5:0]  drain_line;
  logic [63:0] valid_word_low;
  logic [63:0] valid_word_high;
  logic        beat_in_f1;
  logic        complete_request;
  logic [5:0]  complete_line;
  logic [1:0]  complete_sector;
  logic [32:0] complete_line_address;
  logic        complete_grant;
  logic [63:0] line_pending;
  logic        beat_merge;
  logic        admit_ok;
  logic        read_enable;
  logic        bank_transfer;
  logic [5:0]  read_line;
  logic [1:0]  read_sector;
  logic        read_byte_valid;
  logic [1:0][5:0]  lookup_id;
  logic [1:0][1:0]  lookup_sector;
  logic [1:0]       lookup_live;
  logic [1:0][5:0]  lookup_line;
  logic [1:0][32:0] lookup_line_address;
  logic [1:0]       lookup_ecc;
  logic [5:0]  merge_id;
  logic [1:0]  merge_sector;
  logic        f2_valid;
  logic        f2_complete;
  logic [5:0]  f2_id;
  logic [1:0]  f2_sector;
  logic [5:0]  f2_line;
  logic [32:0] f2_line_address;
  logic [255:0] f2_data;
  logic        f2_corrected;
  logic [3:0]  f2_uncorrectable;
  logic        f3_valid;
  logic [5:0]  f3_line;
  logic [32:0] f3_line_address;
  logic [32:0] f4_line_address;

  wmu_line_dir u_line_dir (
    .clk                   (clk),
    .rst_sync              (rst_sync),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_line_address     (head_line_address),
    .w1_advance            (w1_advance),
    .w1_valid              (w1_valid),
    .w1_write              (w1_write),
    .w1_full               (w1_full),
    .w1_address            (w1_address),
    .w1_leave              (w1_leave),
    .merge_timeout_next    (merge_timeout_next),
    .drain_watermark_next  (drain_watermark_next),
    .entry_match           (entry_match),
    .entry_free            (entry_free),
    .entry_release         (entry_release),
    .entry_release_line    (entry_release_line),
    .allocate_entry        (allocate_entry),
    .allocate_line         (allocate_line),
    .allocate_wanted       (allocate_wanted),
    .allocate_address      (allocate_address),
    .allocate_id           (allocate_id),
    .w2_load               (w2_load),
    .w2_load_line          (w2_load_line),
    .w2_load_first         (w2_load_first),
    .w2_valid              (w2_valid),
    .w2_line               (w2_line),
    .w2_sector             (w2_sector),
    .w2_done               (w2_done),
    .w2_write              (w2_write),
    .w2_full               (w2_full),
    .w2_entry              (w2_entry),
    .w2_entry_live         (w2_entry_live),
    .direct_room           (direct_room),
    .direct_load           (direct_load),
    .direct_queue_valid    (direct_queue_valid),
    .direct_queue_line_address (direct_queue_line_address),
    .drain_read            (drain_read),
    .drain_hold            (drain_hold),
    .drain_line            (drain_line),
    .valid_word_low        (valid_word_low),
    .valid_word_high       (valid_word_high),
    .beat_in_f1            (beat_in_f1),
    .complete_request      (complete_request),
    .complete_line         (complete_line),
    .complete_sector       (complete_sector),
    .complete_line_address (complete_line_address),
    .complete_grant        (complete_grant),
    .line_pending          (line_pending),
    .beat_merge            (beat_merge),
    .beat_line             (read_line),
    .beat_sector           (merge_sector),
    .f2_valid              (f2_valid),
    .f2_line               (f2_line),
    .f3_valid              (f3_valid),
    .f3_line               (f3_line)
  );

  // miss table
  logic                encoder_valid;
  logic [1:0]          buffer_count;
  logic                output_valid;
  logic [2:0]          bank_queue_valid;
  logic [2:0][32:0]    bank_queue_line_address;
  logic                retire_valid;
  logic [5:0]          retire_id;
  logic [1:0]          retire_sector;

  wmu_miss_table #(
    .MISS_ENTRIES (MISS_ENTRIES)
  ) u_miss_table (
    .clk                     (clk),
    .rst_sync                (rst_sync),
    .rst_gate                (rst_gate),
    .scan_en                 (scan_en),
    .ecc_enable              (ecc_enable),
    .head_valid              (head_valid),
    .head_line_address       (head_line_address),
    .w1_advance              (w1_advance),
    .entry_match             (entry_match),
    .entry_free              (entry_free),
    .entry_release           (entry_release),
    .entry_release_line      (entry_release_line),
    .allocate_entry          (allocate_entry),
    .allocate_line           (allocate_line),
    .allocate_wanted         (allocate_wanted),
    .allocate_address        (allocate_address),
    .allocate_id             (allocate_id),
    .lookup_id               (lookup_id),
    .lookup_sector           (lookup_sector),
    .lookup_live             (lookup_live),
    .lookup_line             (lookup_line),
    .lookup_line_address     (lookup_line_address),
    .lookup_ecc              (lookup_ecc),
    .beat_merge              (beat_merge),
    .merge_id                (merge_id),
    .merge_sector            (merge_sector),
    .retire_valid            (retire_valid),
    .retire_id               (retire_id),
    .retire_sector           (retire_sector),
    .line_pending            (line_pending),
    .f2_valid                (f2_valid),
    .f2_line_address         (f2_line_address),
    .f3_valid                (f3_valid),
    .f3_line_address         (f3_line_address),
    .f4_valid                (encoder_valid),
    .f4_line_address         (f4_line_address),
    .bank_queue_valid        (bank_queue_valid),
    .bank_queue_line_address (bank_queue_line_address),
    .direct_queue_valid        (direct_queue_valid),
    .direct_queue_line_address (direct_queue_line_address),
    .fill_req_valid          (fill_req_valid),
    .fill_req_ready          (fill_req_ready),
    .fill_req_id             (fill_req_id),
    .fill_req_line           (fill_req_line),
    .fill_req_sectors        (fill_req_sectors)
  );

  // direct writes ahead of F1
  logic                        direct_waiting;
  logic [34:0]                 direct_head_address;
  logic [255:0]                direct_head_data;
  logic                        direct_grant;
  logic                        f1_item;
  logic                        f2_direct;

  wmu_direct_queue u_direct_queue (
    .clk                (clk),
    .rst_sync           (rst_sync),
    .scan_en            (scan_en),
    .direct_load        (direct_load),
    .direct_address     (w1_address),
    .direct_data        (w1_data),
    .direct_room        (direct_room),
    .head_valid         (direct_waiting),
    .head_address       (direct_head_address),
    .head_data          (direct_head_data),
    .head_take          (direct_grant),
    .queue_valid        (direct_queue_valid),
    .queue_line_address (direct_queue_line_address)
  );

  // return ports and F1
  wmu_return u_return (
    .clk                   (clk),
    .rst_sync              (rst_sync),
    .rst_gate              (rst_gate),
    .scan_en               (scan_en),
    .fill_rsp_valid        (fill_rsp_valid),
    .fill_rsp_ready        (fill_rsp_ready),
    .fill_rsp_id           (fill_rsp_id),
    .fill_rsp_sector       (fill_rsp_sector),
    .fill_rsp_data         (fill_rsp_data),
    .fill_rsp_check        (fill_rsp_check),
    .l2_rd_valid           (l2_rd_valid),
    .l2_rd_ready           (l2_rd_ready),
    .l2_rd_id              (l2_rd_id),
    .l2_rd_sector          (l2_rd_sector),
    .l2_rd_data            (l2_rd_data),
    .l2_rd_check           (l2_rd_check),
    .admit_ok              (admit_ok),
    .beat_in_f1            (beat_in_f1),
    .complete_request      (complete_request),
    .complete_line         (complete_line),
    .complete_sector       (complete_sector),
    .complete_line_address (complete_line_address),
    .complete_grant        (complete_grant),
    .direct_waiting        (direct_waiting),
    .direct_address        (direct_head_address),
    .direct_data           (direct_head_data),
    .direct_grant          (direct_grant),
    .f1_item               (f1_item),
    .lookup_id             (lookup_id),
    .lookup_sector         (lookup_sector),
    .lookup_live           (lookup_live),
    .lookup_line           (lookup_line),
    .lookup_line_address   (lookup_line_address),
    .lookup_ecc            (lookup_ecc),
    .beat_merge            (beat_merge),
    .merge_id              (merge_id),
    .merge_sector          (merge_sector),
    .read_enable           (read_enable),
    .read_line             (read_line),
    .read_sector           (read_sector),
    .read_byte_valid       (read_byte_valid),
    .f2_valid              (f2_valid),
    .f2_complete           (f2_complete),
    .f2_direct             (f2_direct),
    .f2_id                 (f2_id),
    .f2_sector             (f2_sector),
    .f2_line               (f2_line),
    .f2_line_address       (f2_line_address),
    .f2_data               (f2_data),
    .f2_corrected          (f2_corrected),
    .f2_uncorrectable      (f2_uncorrectable)
  );

  // line buffer
  logic [255:0] sector_data;
  logic [31:0]  sector_byte_valid;

  wmu_line_buffer u_line_buffer (
    .clk               (clk),
    .rst_sync          (rst_sync),
    .scan_en           (scan_en),
    .w2_load           (w2_load),
    .w2_load_line      (w2_load_line),
    .w2_load_sector    (w1_address[1:0]),
    .w2_load_first     (w2_load_first),
    .w2_load_full      (w1_full),
    .w2_load_mask      (w1_mask),
    .w2_load_data      (w1_data),
    .w2_valid          (w2_valid),
    .w2_line           (w2_line),
    .w2_sector         (w2_sector),
    .w2_full           (w2_full),
    .w2_mask           (w2_mask),
    .w2_data           (w2_data),
    .w2_join           (w2_join),
    .w2_done           (w2_done),
    .w2_write          (w2_write),
    .w2_entry          (w2_entry),
    .w2_entry_live     (w2_entry_live),
    .beat_in_f1        (beat_in_f1),
    .beat_id           (merge_id),
    .beat_pair         (merge_sector[1]),
    .complete_grant    (complete_grant),
    .complete_line     (complete_line),
    .complete_sector   (complete_sector),
    .read_enable       (read_enable),
    .read_line         (read_line),
    .read_sector       (read_sector),
    .read_byte_valid   (read_byte_valid),
    .drain_read        (drain_read),
    .drain_hold        (drain_hold),
    .drain_line        (drain_line),
    .f2_sector         (f2_sector),
    .sector_data       (sector_data),
    .sector_byte_valid (sector_byte_valid),
    .valid_word_low    (valid_word_low),
    .valid_word_high   (valid_word_high)
  );

  // merge and encode
  logic        encoder_take;
  bank_write_t encoder_word;

  wmu_merge u_merge (
    .clk                    (clk),
    .rst_sync               (rst_sync),
    .rst_gate               (rst_gate),
    .scan_en                (scan_en),
    .f2_valid               (f2_valid),
    .f2_complete            (f2_complete),
    .f2_direct              (f2_direct),
    .f2_id                  (f2_id),
    .f2_sector              (f2_sector),
    .f2_line                (f2_line),
    .f2_line_address        (f2_line_address),
    .f2_data                (f2_data),
    .f2_corrected           (f2_corrected),
    .f2_uncorrectable       (f2_uncorrectable),
    .sector_data            (sector_data),
    .sector_byte_valid      (sector_byte_valid),
    .w2_valid               (w2_valid),
    .w2_line                (w2_line),
    .w2_sector              (w2_sector),
    .w2_mask                (w2_mask),
    .w2_data                (w2_data),
    .w2_join                (w2_join),
    .f1_read                (f1_item),
    .bank_transfer          (bank_transfer),
    .admit_ok               (admit_ok),
    .buffer_count           (buffer_count),
    .output_valid           (output_valid),
    .encoder_take           (encoder_take),
    .encoder_word           (encoder_word),
    .encoder_valid          (encoder_valid),
    .f3_valid               (f3_valid),
    .f3_line                (f3_line),
    .f3_line_address        (f3_line_address),
    .f4_line_address        (f4_line_address),
    .stat_ecc_corrected     (stat_ecc_corrected),
    .stat_ecc_uncorrectable (stat_ecc_uncorrectable)
  );

  // write buffer and l2_wr register
  wmu_write_buffer u_write_buffer (
    .clk                     (clk),
    .rst_sync                (rst_sync),
    .rst_gate                (rst_gate),
    .scan_en                 (scan_en),
    .encoder_valid           (encoder_valid),
    .encoder_word            (encoder_word),
    .encoder_take            (encoder_take),
    .buffer_count            (buffer_count),
    .output_valid            (output_valid),
    .bank_queue_valid        (bank_queue_valid),
    .bank_queue_line_address (bank_queue_line_address),
    .retire_valid            (retire_valid),
    .retire_id               (retire_id),
    .retire_sector           (retire_sector),
    .bank_transfer           (bank_transfer),
    .l2_wr_valid             (l2_wr_valid),
    .l2_bank_free            (l2_bank_free),
    .l2_wr_addr              (l2_wr_addr),
    .l2_wr_data              (l2_wr_data),
    .l2_wr_check             (l2_wr_check)
  );

endmodule
