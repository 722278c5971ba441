module wmu_return
  import wmu_pkg::*;
(
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         rst_gate,
  input  logic         scan_en,

  input  logic         fill_rsp_valid,
  output logic         fill_rsp_ready,
  input  logic [5:0]   fill_rsp_id,
  input  logic [1:0]   fill_rsp_sector,
  input  logic [255:0] fill_rsp_data,
  input  logic [31:0]  fill_rsp_check,

  input  logic         l2_rd_valid,
  output logic         l2_rd_ready,
  input  logic [5:0]   l2_rd_id,
  input  logic [1:0]   l2_rd_sector,
  input  logic [255:0] l2_rd_data,
  input  logic [31:0]  l2_rd_check,

  // F1 slot
  input  logic         admit_ok,
  output logic         beat_in_f1,
  input  logic         complete_request,
  input  logic [5:0]   complete_line,
  input  logic [1:0]   complete_sector,
  input  logic [32:0]  complete_line_address,
  output logic         complete_grant,
  input  logic         direct_waiting,
  input  logic [34:0]  direct_address,
  input  logic [255:0] direct_data,
  output logic         direct_grant,
  output logic         f1_item,

  // miss table lookups for the head of each port
  output logic [1:0][5:0]  lookup_id,
  output logic [1:0][1:0]  lookup_sector,
  input  logic [1:0]       lookup_live,
  input  logic [1:0][5:0]  lookup_line,
  input  logic [1:0][32:0] lookup_line_address,
  input  logic [1:0]       lookup_ecc,
  output logic             beat_merge,
  output logic [5:0]       merge_id,
  output logic [1:0]       merge_sector,

  // line-buffer read captured at the end of F1
  output logic         read_enable,
  output logic [5:0]   read_line,
  output logic [1:0]   read_sector,
  output logic         read_byte_valid,

  // F2
  output logic         f2_valid,
  output logic         f2_complete,
  output logic         f2_direct,
  output logic [5:0]   f2_id,
  output logic [1:0]   f2_sector,
  output logic [5:0]   f2_line,
  output logic [32:0]  f2_line_address,
  output logic [255:0] f2_data,
  output logic         f2_corrected,
  output logic [3:0]   f2_uncorrectable
);

  // port 0 is fill_rsp, port 1 is l2_rd
  beat_t [1:0] incoming;
  logic [1:0] port_valid;
  logic [1:0] ready_q;
  logic [1:0] accept;
  logic [1:0] pop;
  logic [1:0][1:0]      count_q;
  logic [1:0][1:0]      count_next;
  beat_t [1:0]          first_q;
  logic [1:0][3:0][7:0] syndrome;

  assign incoming[0].id     = fill_rsp_id;
  assign incoming[0].sector = fill_rsp_sector;
  assign incoming[0].data   = fill_rsp_data;
  assign incoming[0].check  = fill_rsp_check;
  assign incoming[1].id     = l2_rd_id;
  assign incoming[1].sector = l2_rd_sector;
  assign incoming[1].data   = l2_rd_data;
  assign incoming[1].check  = l2_rd_check;

  assign port_valid     = {l2_rd_valid, fill_rsp_valid};
  assign fill_rsp_ready = ready_q[0] & ~rst_gate;
  assign l2_rd_ready    = ready_q[1] & ~rst_gate;
  assign accept         = port_valid & ready_q & {2{~rst_sync}};

  // skid buffer per port, the miss entry of its head is looked up from the registered id
  for (genvar p = 0; p < 2; p++) begin : gen_port
    logic load_first;
    logic load_second;
    logic first_clk;
    logic second_clk;

    always_comb begin
      count_next[p] = count_q[p] + {1'b0, accept[p]} - {1'b0, pop[p]};
      load_first    = (accept[p] & ((count_q[p] == 2'd0) | ((count_q[p] == 2'd1) & pop[p]))) | (pop[p] & (count_q[p] == 2'd2));
      load_second   = accept[p] & (count_q[p] == 2'd1) & ~pop[p];
    end

    always_ff @(posedge clk) begin
      if (rst_sync) begin
        count_q[p] <= 2'd0;
      end else begin
        count_q[p] <= count_next[p];
      end
    end

    wmu_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (load_first),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    wmu_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (load_second),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    beat_t entry_first_q;
    beat_t entry_second_q;

    always_ff @(posedge first_clk) begin
      entry_first_q <= (count_q[p] == 2'd2) ? entry_second_q : incoming[p];
    end

    always_ff @(posedge second_clk) begin
      entry_second_q <= incoming[p];
    end

    assign first_q[p]       = entry_first_q;
    assign lookup_id[p]     = entry_first_q.id;
    assign lookup_sector[p] = entry_first_q.sector;

    // syndromes at the head of each port
    for (genvar w = 0; w < 4; w++) begin : gen_word
      assign syndrome[p][w] = hsiao_check(first_q[p].data[64*w +: 64]) ^ first_q[p].check[8*w +: 8];
    end
  end

  // ready grant, one port per cycle, at most two beats waiting
  logic       turn_q;
  logic       older_q;
  logic       room;
  logic       choice;
  logic [2:0] waiting_next;

  always_comb begin
    waiting_next = {1'b0, count_next[0]} + {1'b0, count_next[1]};
    room         = (waiting_next <= 3'd1);
    if (port_valid == 2'b11) begin
      choice = turn_q;
    end else if (port_valid == 2'b10) begin
      choice = 1'b1;
    end else if (port_valid == 2'b01) begin
      choice = 1'b0;
    end else begin
      choice = turn_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      ready_q <= 2'b00;
      turn_q  <= 1'b0;
    end else begin
      ready_q <= room ? {choice, ~choice} : 2'b00;
      if (room) begin
        turn_q <= ~choice;
      end
    end
  end

  // older_q names the port whose head arrived first when both hold beats
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      older_q <= 1'b0;
    end else if (accept[0]) begin
      older_q <= (count_next[1] != 2'd0);
    end else if (accept[1]) begin
      older_q <= (count_next[0] == 2'd0);
    end else if (count_next[older_q] == 2'd0) begin
      older_q <= ~older_q;
    end
  end

  // F1
  logic [1:0]   head_valid;
  logic         select;
  logic         beat_waiting;
  logic         admit_beat;
  logic         admit_direct;
  logic         admit_complete;
  logic [5:0]   head_id;
  logic [5:0]   head_line;
  logic [1:0]   head_sector;
  logic [255:0] head_data;

  always_comb begin
    head_valid[0]  = (count_q[0] != 2'd0);
    head_valid[1]  = (count_q[1] != 2'd0);
    select         = (head_valid == 2'b11) ? older_q : head_valid[1];
    head_id        = first_q[select].id;
    head_line      = lookup_line[select];
    head_sector    = first_q[select].sector;
    head_data      = first_q[select].data;
    beat_waiting   = |head_valid;
    admit_beat     = beat_waiting & admit_ok;
    admit_complete = ~beat_waiting & admit_ok & complete_request;
    admit_direct   = ~beat_waiting & admit_ok & direct_waiting & ~complete_request;
    pop[0]         = admit_beat & ~select;
    pop[1]         = admit_beat & select;
    beat_in_f1     = admit_beat;
    complete_grant = admit_complete;
    direct_grant   = admit_direct;
  end

  always_comb begin
    beat_merge      = admit_beat & lookup_live[select];
    merge_id        = head_id;
    merge_sector    = head_sector;
    read_enable     = beat_merge | admit_complete;
    read_line       = admit_complete ? complete_line : head_line;
    read_sector     = admit_complete ? complete_sector : head_sector;
    read_byte_valid = beat_merge;
    f1_item         = read_enable | admit_direct;
  end

  // F2 register
  logic        f2_valid_q;
  logic        f2_ecc_q;
  logic [3:0][7:0] f2_syndrome_q;
  logic [255:0] f2_beat_q;
  logic        f2_info_clk;
  logic        f2_data_clk;

  always_ff @(posedge clk) begin
    if (rst_sync) begin
      f2_valid_q <= 1'b0;
    end else begin
      f2_valid_q <= f1_item;
    end
  end

  wmu_clock_gate u_gate_f2_info (
    .clk         (clk),
    .enable      (f1_item),
    .test_enable (scan_en),
    .gated_clk   (f2_info_clk)
  );

  always_ff @(posedge f2_info_clk) begin
    f2_complete     <= admit_complete;
    f2_direct       <= admit_direct;
    f2_id           <= head_id;
    f2_sector       <= admit_direct ? direct_address[1:0] : read_sector;
    f2_line         <= read_line;
    if (admit_direct) begin
      f2_line_address <= direct_address[34:2];
    end else if (admit_complete) begin
      f2_line_address <= complete_line_address;
    end else begin
      f2_line_address <= lookup_line_address[select];
    end
    f2_ecc_q        <= ~admit_complete & ~admit_direct & lookup_ecc[select];
  end

  // a direct write passes F2 in the beat register, with the check turned off
  wmu_clock_gate u_gate_f2_data (
    .clk         (clk),
    .enable      (beat_merge | admit_direct),
    .test_enable (scan_en),
    .gated_clk   (f2_data_clk)
  );

  always_ff @(posedge f2_data_clk) begin
    f2_beat_q     <= admit_direct ? direct_data : head_data;
    f2_syndrome_q <= syndrome[select];
  end

  // F2 correction
  logic [3:0] corrected;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [63:0] flip;
      logic        zero;
      logic        check_bit;
      flip      = hsiao_flip(f2_syndrome_q[w]);
      zero      = (f2_syndrome_q[w] == 8'h00);
      check_bit = ~zero & ((f2_syndrome_q[w] & (f2_syndrome_q[w] - 8'd1)) == 8'h00);
      corrected[w]        = f2_ecc_q & ((|flip) | check_bit);
      f2_uncorrectable[w] = f2_valid_q & f2_ecc_q & ~zero & ~(|flip) & ~check_bit;
      f2_data[64*w +: 64] = f2_ecc_q ? (f2_beat_q[64*w +: 64] ^ flip) : f2_beat_q[64*w +: 64];
    end
    f2_valid     = f2_valid_q;
    f2_corrected = f2_valid_q & (|corrected);
  end

endmodule
