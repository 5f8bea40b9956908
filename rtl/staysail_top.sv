// Staysail-HPU top: eight partitions on VDDS, with hot-line control, drain path and isolation on VDD.
module staysail_top
  import staysail_pkg::*;
(
  // SUBPARTITION 0
  input  logic                                 sp0_req_valid,
  output logic                                 sp0_req_ready,
  input  logic [LINE_BITS-1:0]                 sp0_req_addr,
  input  logic [2:0]                           sp0_req_op,
  input  logic [CHUNK_BITS-1:0]                sp0_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp0_req_data,
  input  logic [LANES-1:0]                     sp0_req_mask,
  output logic                                 sp0_dec_accept,
  output logic                                 sp0_dec_wait,
  output logic                                 sp0_release,

  // SUBPARTITION 1
  input  logic                                 sp1_req_valid,
  output logic                                 sp1_req_ready,
  input  logic [LINE_BITS-1:0]                 sp1_req_addr,
  input  logic [2:0]                           sp1_req_op,
  input  logic [CHUNK_BITS-1:0]                sp1_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp1_req_data,
  input  logic [LANES-1:0]                     sp1_req_mask,
  output logic                                 sp1_dec_accept,
  output logic                                 sp1_dec_wait,
  output logic                                 sp1_release,

  // SUBPARTITION 2
  input  logic                                 sp2_req_valid,
  output logic                                 sp2_req_ready,
  input  logic [LINE_BITS-1:0]                 sp2_req_addr,
  input  logic [2:0]                           sp2_req_op,
  input  logic [CHUNK_BITS-1:0]                sp2_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp2_req_data,
  input  logic [LANES-1:0]                     sp2_req_mask,
  output logic                                 sp2_dec_accept,
  output logic                                 sp2_dec_wait,
  output logic                                 sp2_release,

  // SUBPARTITION 3
  input  logic                                 sp3_req_valid,
  output logic                                 sp3_req_ready,
  input  logic [LINE_BITS-1:0]                 sp3_req_addr,
  input  logic [2:0]                           sp3_req_op,
  input  logic [CHUNK_BITS-1:0]                sp3_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp3_req_data,
  input  logic [LANES-1:0]                     sp3_req_mask,
  output logic                                 sp3_dec_accept,
  output logic                                 sp3_dec_wait,
  output logic                                 sp3_release,

  // SUBPARTITION 4
  input  logic                                 sp4_req_valid,
  output logic                                 sp4_req_ready,
  input  logic [LINE_BITS-1:0]                 sp4_req_addr,
  input  logic [2:0]                           sp4_req_op,
  input  logic [CHUNK_BITS-1:0]                sp4_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp4_req_data,
  input  logic [LANES-1:0]                     sp4_req_mask,
  output logic                                 sp4_dec_accept,
  output logic                                 sp4_dec_wait,
  output logic                                 sp4_release,

  // SUBPARTITION 5
  input  logic                                 sp5_req_valid,
  output logic                                 sp5_req_ready,
  input  logic [LINE_BITS-1:0]                 sp5_req_addr,
  input  logic [2:0]                           sp5_req_op,
  input  logic [CHUNK_BITS-1:0]                sp5_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp5_req_data,
  input  logic [LANES-1:0]                     sp5_req_mask,
  output logic                                 sp5_dec_accept,
  output logic                                 sp5_dec_wait,
  output logic                                 sp5_release,

  // SUBPARTITION 6
  input  logic                                 sp6_req_valid,
  output logic                                 sp6_req_ready,
  input  logic [LINE_BITS-1:0]                 sp6_req_addr,
  input  logic [2:0]                           sp6_req_op,
  input  logic [CHUNK_BITS-1:0]                sp6_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp6_req_data,
  input  logic [LANES-1:0]                     sp6_req_mask,
  output logic                                 sp6_dec_accept,
  output logic                                 sp6_dec_wait,
  output logic                                 sp6_release,

  // SUBPARTITION 7
  input  logic                                 sp7_req_valid,
  output logic                                 sp7_req_ready,
  input  logic [LINE_BITS-1:0]                 sp7_req_addr,
  input  logic [2:0]                           sp7_req_op,
  input  logic [CHUNK_BITS-1:0]                sp7_req_chunk,
  input  logic [DATA_BITS-1:0]                 sp7_req_data,
  input  logic [LANES-1:0]                     sp7_req_mask,
  output logic                                 sp7_dec_accept,
  output logic                                 sp7_dec_wait,
  output logic                                 sp7_release,

  // HOME BANK
  output logic                                 home_wr_valid,
  input  logic                                 home_wr_ready,
  output logic [LINE_BITS-1:0]                 home_wr_addr,
  output logic [CHUNK_BITS-1:0]                home_wr_chunk,
  output logic [DATA_BITS-1:0]                 home_wr_data,
  output logic [LANES-1:0]                     home_wr_mask,
  output logic                                 home_wr_fp,
  input  logic                                 home_ack,

  // POWER CONTROLLER, RESETS, CLOCK AND TEST
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 vdds_rst_n,
  input  logic                                 pc_drain_req,
  output logic                                 pc_drain_done,
  input  logic                                 pc_iso_en,
  input  logic                                 scan_en,
  input  logic                                 scan_mode,
  // The top's own chains (0 to 3) are stitched in layout, so their inputs have no RTL load.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [(PARTS+1)*SCAN_CHAINS-1:0]     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [(PARTS+1)*SCAN_CHAINS-1:0]     scan_out
);

  localparam int ROWS = PARTS / 2;
  localparam int BEAT_BITS = CHUNK_BITS + DATA_BITS + LANES + 2;
  localparam int SPINE_BITS = 1 + SLOT_BITS + 1 + 1 + BEAT_BITS + 1 + LINE_BITS + 1 + SLOT_BITS + 1 + SCAN_CHAINS;
  localparam int CFG_BITS = 1 + 4 + 16;

  // RESETS AND TEST
  logic rst_n_sync;
  logic vdds_rst_n_sync;
  logic top_rst;
  logic vdds_rst;
  logic clear;
  logic gate_test;

  // PARTITION OUTPUTS BEFORE THE CLAMPS
  logic [PARTS-1:0]                  ready_raw;
  logic [PARTS-1:0]                  accept_raw;
  logic [PARTS-1:0]                  wait_raw;
  logic [PARTS-1:0]                  release_raw;
  logic [PARTS-1:0]                  hrq_valid_raw;
  logic [PARTS-1:0][SLOT_BITS-1:0]   hrq_slot_raw;
  logic [PARTS-1:0]                  fnc_req_raw;
  logic [PARTS-1:0]                  drn_valid_raw;
  logic [PARTS-1:0][CHUNK_BITS-1:0]  drn_chunk_raw;
  logic [PARTS-1:0][DATA_BITS-1:0]   drn_data_raw;
  logic [PARTS-1:0][LANES-1:0]       drn_mask_raw;
  logic [PARTS-1:0]                  drn_fp_raw;
  logic [PARTS-1:0]                  drn_last_raw;
  logic [PARTS-1:0]                  smp_valid_raw;
  logic [PARTS-1:0][LINE_BITS-1:0]   smp_line_raw;
  logic [PARTS-1:0]                  smp_hit_raw;
  logic [PARTS-1:0][SLOT_BITS-1:0]   smp_slot_raw;
  logic [PARTS-1:0]                  busy_raw;
  logic [PARTS-1:0][SCAN_CHAINS-1:0] scan_out_raw;

  // Only partition 0 has its configuration port enabled, only 16 data bits reach a register, and
  // row 0 of the merge chain has no stage above it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PARTS-1:0]                  cfg_valid_raw;
  logic [PARTS-1:0][3:0]             cfg_index_raw;
  logic [PARTS-1:0][WORD_BITS-1:0]   cfg_data_raw;
  logic                              row0_above_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // PARTITION OUTPUTS AFTER THE CLAMPS
  logic [PARTS-1:0]                  iso_strip;
  logic [PARTS-1:0]                  iso_spine;
  logic [PARTS-1:0]                  ready_out;
  logic [PARTS-1:0]                  accept_out;
  logic [PARTS-1:0]                  wait_out;
  logic [PARTS-1:0]                  release_out;
  logic [PARTS-1:0]                  hrq_valid;
  logic [PARTS-1:0][SLOT_BITS-1:0]   hrq_slot;
  logic [PARTS-1:0]                  fnc_req;
  logic [PARTS-1:0]                  drn_valid;
  logic [PARTS-1:0][BEAT_BITS-1:0]   drn_beat;
  logic [PARTS-1:0]                  smp_valid;
  logic [PARTS-1:0][LINE_BITS-1:0]   smp_line;
  logic [PARTS-1:0]                  smp_hit;
  logic [PARTS-1:0][SLOT_BITS-1:0]   smp_slot;
  logic [PARTS-1:0]                  busy;
  logic                              cfg_valid;
  logic [3:0]                        cfg_index;
  logic [15:0]                       cfg_data;

  // PARTITION CLOCKS AND BROADCAST
  logic [PARTS-1:0]                  req_valid;
  logic [PARTS-1:0]                  part_clock_enable;
  logic [PARTS-1:0]                  part_clk;
  logic [PARTS-1:0]                  drn_ready;
  logic [2:0]                        tbl_cmd;
  logic [SLOT_BITS-1:0]              tbl_slot;
  logic [LINE_BITS-1:0]              tbl_line;
  logic                              tbl_clear;
  logic [PARTS-1:0]                  fnc_release;
  logic                              table_active;

  // CONFIGURATION
  logic                              config_clk;
  logic                              config_clock_enable;
  logic                              enable;
  logic [7:0]                        sample_interval;
  logic [3:0]                        install_threshold;
  logic                              age_tick;

  // SAMPLE MERGE AND FILTER
  logic                              sample_clk;
  logic                              sample_clock_enable;
  logic                              sample_valid;
  logic [LINE_BITS-1:0]              sample_line;
  logic                              sample_hit;
  logic [SLOT_BITS-1:0]              sample_slot;
  logic [7:0]                        sample_index0;
  logic [7:0]                        sample_index1;
  logic                              filter_clk;
  logic                              filter_clock_enable;
  logic                              sample_in_table;
  logic                              candidate_valid;
  logic [LINE_BITS-1:0]              candidate_line;

  // TABLE MASTER AND BUS
  logic                              table_clk;
  logic                              table_clock_enable;
  logic                              bus_clk;
  logic                              bus_clock_enable;
  logic [HOT_LINES-1:0]              slot_valid;
  logic [HOT_LINES-1:0]              slot_draining;
  logic [SLOT_BITS-1:0]              read_slot;
  logic [LINE_BITS-1:0]              read_line;
  logic                              evict_valid;
  logic [SLOT_BITS-1:0]              evict_slot;
  logic                              evict_taken;
  logic [2:0]                        bus_command;
  logic [SLOT_BITS-1:0]              bus_slot;
  logic                              bus_line_load;

  // DRAIN ENGINE AND HOME PORT
  logic                              drain_clk;
  logic                              drain_clock_enable;
  logic                              drain_request;
  logic [PARTS-1:0]                  fence_done;
  logic                              command_valid;
  logic [2:0]                        command;
  logic [SLOT_BITS-1:0]              command_slot;
  logic                              home_clk;
  logic                              home_clock_enable;
  logic                              home_push;
  logic                              home_ready;
  logic [LINE_BITS-1:0]              home_addr;
  logic [CHUNK_BITS-1:0]             home_chunk;
  logic [DATA_BITS-1:0]              home_data;
  logic [LANES-1:0]                  home_mask;
  logic                              home_fp;
  logic                              writes_idle;

  // MERGE CHAIN
  logic [ROWS-1:0]                   merge_clk;
  logic [ROWS-1:0]                   merge_clock_enable;
  logic [ROWS-1:0]                   merge_valid;
  logic [ROWS-1:0]                   merge_ready;
  logic [ROWS-1:0][BEAT_BITS-1:0]    merge_beat;
  logic [ROWS-1:0]                   above_ready;

  // RESET SYNCHRONIZERS
  // Both resets are synchronized for the top's own registers. The partitions take the raw
  // vdds_rst_n and synchronize it themselves.
  staysail_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rst_n_sync)
  );

  staysail_reset_sync u_vdds_rst_sync (
    .clk       (clk),
    .rst_n_in  (vdds_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (vdds_rst_n_sync)
  );

  assign top_rst = ~rst_n_sync;
  assign vdds_rst = ~vdds_rst_n_sync;
  assign clear = top_rst | vdds_rst;
  assign gate_test = scan_en | scan_mode;

  // ISOLATION CONTROL
  staysail_top_iso_ctrl u_iso_ctrl (
    .clk       (clk),
    .pc_iso_en (pc_iso_en),
    .scan_mode (scan_mode),
    .iso_strip (iso_strip),
    .iso_spine (iso_spine)
  );

  // CLAMPS
  for (genvar p = 0; p < PARTS; p++) begin : gen_clamp
    logic [SPINE_BITS-1:0]  spine_raw;
    logic [SPINE_BITS-1:0]  spine_out;
    logic [SCAN_CHAINS-1:0] chain_out;

    staysail_clamp_high #(
      .WIDTH (2)
    ) u_clamp_strip_high (
      .data    ({release_raw[p], ready_raw[p]}),
      .iso     (iso_strip[p]),
      .clamped ({release_out[p], ready_out[p]})
    );

    staysail_clamp_low #(
      .WIDTH (2)
    ) u_clamp_strip_low (
      .data    ({wait_raw[p], accept_raw[p]}),
      .iso     (iso_strip[p]),
      .clamped ({wait_out[p], accept_out[p]})
    );

    assign spine_raw = {hrq_valid_raw[p], hrq_slot_raw[p], fnc_req_raw[p],
                        drn_valid_raw[p], drn_chunk_raw[p], drn_data_raw[p], drn_mask_raw[p], drn_fp_raw[p], drn_last_raw[p],
                        smp_valid_raw[p], smp_line_raw[p], smp_hit_raw[p], smp_slot_raw[p],
                        busy_raw[p], scan_out_raw[p]};

    staysail_clamp_low #(
      .WIDTH (SPINE_BITS)
    ) u_clamp_spine (
      .data    (spine_raw),
      .iso     (iso_spine[p]),
      .clamped (spine_out)
    );

    assign {hrq_valid[p], hrq_slot[p], fnc_req[p],
            drn_valid[p], drn_beat[p],
            smp_valid[p], smp_line[p], smp_hit[p], smp_slot[p],
            busy[p], chain_out} = spine_out;

    // The chains end on flops without reset, so scan_out shows them only in scan mode.
    assign scan_out[SCAN_CHAINS*(p+1) +: SCAN_CHAINS] = chain_out & {SCAN_CHAINS{scan_mode}};
  end

  staysail_clamp_low #(
    .WIDTH (CFG_BITS)
  ) u_clamp_cfg (
    .data    ({cfg_valid_raw[0], cfg_index_raw[0], cfg_data_raw[0][15:0]}),
    .iso     (iso_spine[0]),
    .clamped ({cfg_valid, cfg_index, cfg_data})
  );

  assign scan_out[SCAN_CHAINS-1:0] = '0;

  assign sp0_req_ready = ready_out[0];
  assign sp0_dec_accept = accept_out[0];
  assign sp0_dec_wait = wait_out[0];
  assign sp0_release = release_out[0];
  assign sp1_req_ready = ready_out[1];
  assign sp1_dec_accept = accept_out[1];
  assign sp1_dec_wait = wait_out[1];
  assign sp1_release = release_out[1];
  assign sp2_req_ready = ready_out[2];
  assign sp2_dec_accept = accept_out[2];
  assign sp2_dec_wait = wait_out[2];
  assign sp2_release = release_out[2];
  assign sp3_req_ready = ready_out[3];
  assign sp3_dec_accept = accept_out[3];
  assign sp3_dec_wait = wait_out[3];
  assign sp3_release = release_out[3];
  assign sp4_req_ready = ready_out[4];
  assign sp4_dec_accept = accept_out[4];
  assign sp4_dec_wait = wait_out[4];
  assign sp4_release = release_out[4];
  assign sp5_req_ready = ready_out[5];
  assign sp5_dec_accept = accept_out[5];
  assign sp5_dec_wait = wait_out[5];
  assign sp5_release = release_out[5];
  assign sp6_req_ready = ready_out[6];
  assign sp6_dec_accept = accept_out[6];
  assign sp6_dec_wait = wait_out[6];
  assign sp6_release = release_out[6];
  assign sp7_req_ready = ready_out[7];
  assign sp7_dec_accept = accept_out[7];
  assign sp7_dec_wait = wait_out[7];
  assign sp7_release = release_out[7];

  // PARTITION CLOCK GATES
  assign req_valid = {sp7_req_valid, sp6_req_valid, sp5_req_valid, sp4_req_valid,
                      sp3_req_valid, sp2_req_valid, sp1_req_valid, sp0_req_valid};

  assign table_active = (tbl_cmd != TBL_NONE) | tbl_clear;

  // The partition's own busy flag covers the cycle after each of these events, once its input
  // registers have taken them.
  for (genvar p = 0; p < PARTS; p++) begin : gen_part_gate
    assign part_clock_enable[p] = req_valid[p] | busy[p] | table_active | fnc_release[p] | drn_valid[p] | drn_ready[p]
                                | vdds_rst;

    staysail_clock_gate u_cg_part (
      .clk         (clk),
      .enable      (part_clock_enable[p]),
      .test_enable (gate_test),
      .gated_clk   (part_clk[p])
    );
  end

  // PARTITIONS
  // Left column rows 0 to 3 are u_part0 to u_part3, right column rows 0 to 3 are u_part4 to u_part7.
  staysail_part u_part0 (
    .clk           (part_clk[0]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out_raw[0]),
    .cfg_port_en   (1'b1),
    .sp_req_valid  (sp0_req_valid),
    .sp_req_ready  (ready_raw[0]),
    .sp_req_addr   (sp0_req_addr),
    .sp_req_op     (sp0_req_op),
    .sp_req_chunk  (sp0_req_chunk),
    .sp_req_data   (sp0_req_data),
    .sp_req_mask   (sp0_req_mask),
    .sp_dec_accept (accept_raw[0]),
    .sp_dec_wait   (wait_raw[0]),
    .sp_release    (release_raw[0]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[0]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[0]),
    .hrq_slot      (hrq_slot_raw[0]),
    .fnc_req       (fnc_req_raw[0]),
    .drn_valid     (drn_valid_raw[0]),
    .drn_ready     (drn_ready[0]),
    .drn_chunk     (drn_chunk_raw[0]),
    .drn_data      (drn_data_raw[0]),
    .drn_mask      (drn_mask_raw[0]),
    .drn_fp        (drn_fp_raw[0]),
    .drn_last      (drn_last_raw[0]),
    .smp_valid     (smp_valid_raw[0]),
    .smp_line      (smp_line_raw[0]),
    .smp_hit       (smp_hit_raw[0]),
    .smp_slot      (smp_slot_raw[0]),
    .cfg_valid     (cfg_valid_raw[0]),
    .cfg_index     (cfg_index_raw[0]),
    .cfg_data      (cfg_data_raw[0]),
    .part_busy     (busy_raw[0])
  );

  staysail_part u_part1 (
    .clk           (part_clk[1]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out_raw[1]),
    .cfg_port_en   (1'b0),
    .sp_req_valid  (sp1_req_valid),
    .sp_req_ready  (ready_raw[1]),
    .sp_req_addr   (sp1_req_addr),
    .sp_req_op     (sp1_req_op),
    .sp_req_chunk  (sp1_req_chunk),
    .sp_req_data   (sp1_req_data),
    .sp_req_mask   (sp1_req_mask),
    .sp_dec_accept (accept_raw[1]),
    .sp_dec_wait   (wait_raw[1]),
    .sp_release    (release_raw[1]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[1]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[1]),
    .hrq_slot      (hrq_slot_raw[1]),
    .fnc_req       (fnc_req_raw[1]),
    .drn_valid     (drn_valid_raw[1]),
    .drn_ready     (drn_ready[1]),
    .drn_chunk     (drn_chunk_raw[1]),
    .drn_data      (drn_data_raw[1]),
    .drn_mask      (drn_mask_raw[1]),
    .drn_fp        (drn_fp_raw[1]),
    .drn_last      (drn_last_raw[1]),
    .smp_valid     (smp_valid_raw[1]),
    .smp_line      (smp_line_raw[1]),
    .smp_hit       (smp_hit_raw[1]),
    .smp_slot      (smp_slot_raw[1]),
    .cfg_valid     (cfg_valid_raw[1]),
    .cfg_index     (cfg_index_raw[1]),
    .cfg_data      (cfg_data_raw[1]),
    .part_busy     (busy_raw[1])
  );

  staysail_part u_part2 (
    .clk           (part_clk[2]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out_raw[2]),
    .cfg_port_en   (1'b0),
    .sp_req_valid  (sp2_req_valid),
    .sp_req_ready  (ready_raw[2]),
    .sp_req_addr   (sp2_req_addr),
    .sp_req_op     (sp2_req_op),
    .sp_req_chunk  (sp2_req_chunk),
    .sp_req_data   (sp2_req_data),
    .sp_req_mask   (sp2_req_mask),
    .sp_dec_accept (accept_raw[2]),
    .sp_dec_wait   (wait_raw[2]),
    .sp_release    (release_raw[2]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[2]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[2]),
    .hrq_slot      (hrq_slot_raw[2]),
    .fnc_req       (fnc_req_raw[2]),
    .drn_valid     (drn_valid_raw[2]),
    .drn_ready     (drn_ready[2]),
    .drn_chunk     (drn_chunk_raw[2]),
    .drn_data      (drn_data_raw[2]),
    .drn_mask      (drn_mask_raw[2]),
    .drn_fp        (drn_fp_raw[2]),
    .drn_last      (drn_last_raw[2]),
    .smp_valid     (smp_valid_raw[2]),
    .smp_line      (smp_line_raw[2]),
    .smp_hit       (smp_hit_raw[2]),
    .smp_slot      (smp_slot_raw[2]),
    .cfg_valid     (cfg_valid_raw[2]),
    .cfg_index     (cfg_index_raw[2]),
    .cfg_data      (cfg_data_raw[2]),
    .part_busy     (busy_raw[2])
  );

  staysail_part u_part3 (
    .clk           (part_clk[3]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out_raw[3]),
    .cfg_port_en   (1'b0),
    .sp_req_valid  (sp3_req_valid),
    .sp_req_ready  (ready_raw[3]),
    .sp_req_addr   (sp3_req_addr),
    .sp_req_op     (sp3_req_op),
    .sp_req_chunk  (sp3_req_chunk),
    .sp_req_data   (sp3_req_data),
    .sp_req_mask   (sp3_req_mask),
    .sp_dec_accept (accept_raw[3]),
    .sp_dec_wait   (wait_raw[3]),
    .sp_release    (release_raw[3]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[3]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[3]),
    .hrq_slot      (hrq_slot_raw[3]),
    .fnc_req       (fnc_req_raw[3]),
    .drn_valid     (drn_valid_raw[3]),
    .drn_ready     (drn_ready[3]),
    .drn_chunk     (drn_chunk_raw[3]),
    .drn_data      (drn_data_raw[3]),
    .drn_mask      (drn_mask_raw[3]),
    .drn_fp        (drn_fp_raw[3]),
    .drn_last      (drn_last_raw[3]),
    .smp_valid     (smp_valid_raw[3]),
    .smp_line      (smp_line_raw[3]),
    .smp_hit       (smp_hit_raw[3]),
    .smp_slot      (smp_slot_raw[3]),
    .cfg_valid     (cfg_valid_raw[3]),
    .cfg_index     (cfg_index_raw[3]),
    .cfg_data      (cfg_data_raw[3]),
    .part_busy     (busy_raw[3])
  );

  staysail_part u_part4 (
    .clk           (part_clk[4]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out_raw[4]),
    .cfg_port_en   (1'b0),
    .sp_req_valid  (sp4_req_valid),
    .sp_req_ready  (ready_raw[4]),
    .sp_req_addr   (sp4_req_addr),
    .sp_req_op     (sp4_req_op),
    .sp_req_chunk  (sp4_req_chunk),
    .sp_req_data   (sp4_req_data),
    .sp_req_mask   (sp4_req_mask),
    .sp_dec_accept (accept_raw[4]),
    .sp_dec_wait   (wait_raw[4]),
    .sp_release    (release_raw[4]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[4]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[4]),
    .hrq_slot      (hrq_slot_raw[4]),
    .fnc_req       (fnc_req_raw[4]),
    .drn_valid     (drn_valid_raw[4]),
    .drn_ready     (drn_ready[4]),
    .drn_chunk     (drn_chunk_raw[4]),
    .drn_data      (drn_data_raw[4]),
    .drn_mask      (drn_mask_raw[4]),
    .drn_fp        (drn_fp_raw[4]),
    .drn_last      (drn_last_raw[4]),
    .smp_valid     (smp_valid_raw[4]),
    .smp_line      (smp_line_raw[4]),
    .smp_hit       (smp_hit_raw[4]),
    .smp_slot      (smp_slot_raw[4]),
    .cfg_valid     (cfg_valid_raw[4]),
    .cfg_index     (cfg_index_raw[4]),
    .cfg_data      (cfg_data_raw[4]),
    .part_busy     (busy_raw[4])
  );

  staysail_part u_part5 (
    .clk           (part_clk[5]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[27:24]),
    .scan_out      (scan_out_raw[5]),
    .cfg_port_en   (1'b0),
    .sp_req_valid  (sp5_req_valid),
    .sp_req_ready  (ready_raw[5]),
    .sp_req_addr   (sp5_req_addr),
    .sp_req_op     (sp5_req_op),
    .sp_req_chunk  (sp5_req_chunk),
    .sp_req_data   (sp5_req_data),
    .sp_req_mask   (sp5_req_mask),
    .sp_dec_accept (accept_raw[5]),
    .sp_dec_wait   (wait_raw[5]),
    .sp_release    (release_raw[5]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[5]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[5]),
    .hrq_slot      (hrq_slot_raw[5]),
    .fnc_req       (fnc_req_raw[5]),
    .drn_valid     (drn_valid_raw[5]),
    .drn_ready     (drn_ready[5]),
    .drn_chunk     (drn_chunk_raw[5]),
    .drn_data      (drn_data_raw[5]),
    .drn_mask      (drn_mask_raw[5]),
    .drn_fp        (drn_fp_raw[5]),
    .drn_last      (drn_last_raw[5]),
    .smp_valid     (smp_valid_raw[5]),
    .smp_line      (smp_line_raw[5]),
    .smp_hit       (smp_hit_raw[5]),
    .smp_slot      (smp_slot_raw[5]),
    .cfg_valid     (cfg_valid_raw[5]),
    .cfg_index     (cfg_index_raw[5]),
    .cfg_data      (cfg_data_raw[5]),
    .part_busy     (busy_raw[5])
  );

  staysail_part u_part6 (
    .clk           (part_clk[6]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[31:28]),
    .scan_out      (scan_out_raw[6]),
    .cfg_port_en   (1'b0),
    .sp_req_valid  (sp6_req_valid),
    .sp_req_ready  (ready_raw[6]),
    .sp_req_addr   (sp6_req_addr),
    .sp_req_op     (sp6_req_op),
    .sp_req_chunk  (sp6_req_chunk),
    .sp_req_data   (sp6_req_data),
    .sp_req_mask   (sp6_req_mask),
    .sp_dec_accept (accept_raw[6]),
    .sp_dec_wait   (wait_raw[6]),
    .sp_release    (release_raw[6]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[6]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[6]),
    .hrq_slot      (hrq_slot_raw[6]),
    .fnc_req       (fnc_req_raw[6]),
    .drn_valid     (drn_valid_raw[6]),
    .drn_ready     (drn_ready[6]),
    .drn_chunk     (drn_chunk_raw[6]),
    .drn_data      (drn_data_raw[6]),
    .drn_mask      (drn_mask_raw[6]),
    .drn_fp        (drn_fp_raw[6]),
    .drn_last      (drn_last_raw[6]),
    .smp_valid     (smp_valid_raw[6]),
    .smp_line      (smp_line_raw[6]),
    .smp_hit       (smp_hit_raw[6]),
    .smp_slot      (smp_slot_raw[6]),
    .cfg_valid     (cfg_valid_raw[6]),
    .cfg_index     (cfg_index_raw[6]),
    .cfg_data      (cfg_data_raw[6]),
    .part_busy     (busy_raw[6])
  );

  staysail_part u_part7 (
    .clk           (part_clk[7]),
    .rst_n         (vdds_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[35:32]),
    .scan_out      (scan_out_raw[7]),
    .cfg_port_en   (1'b0),
    .sp_req_valid  (sp7_req_valid),
    .sp_req_ready  (ready_raw[7]),
    .sp_req_addr   (sp7_req_addr),
    .sp_req_op     (sp7_req_op),
    .sp_req_chunk  (sp7_req_chunk),
    .sp_req_data   (sp7_req_data),
    .sp_req_mask   (sp7_req_mask),
    .sp_dec_accept (accept_raw[7]),
    .sp_dec_wait   (wait_raw[7]),
    .sp_release    (release_raw[7]),
    .tbl_cmd       (tbl_cmd),
    .tbl_slot      (tbl_slot),
    .tbl_line      (tbl_line),
    .tbl_clear     (tbl_clear),
    .fnc_release   (fnc_release[7]),
    .smp_interval  (sample_interval),
    .hrq_valid     (hrq_valid_raw[7]),
    .hrq_slot      (hrq_slot_raw[7]),
    .fnc_req       (fnc_req_raw[7]),
    .drn_valid     (drn_valid_raw[7]),
    .drn_ready     (drn_ready[7]),
    .drn_chunk     (drn_chunk_raw[7]),
    .drn_data      (drn_data_raw[7]),
    .drn_mask      (drn_mask_raw[7]),
    .drn_fp        (drn_fp_raw[7]),
    .drn_last      (drn_last_raw[7]),
    .smp_valid     (smp_valid_raw[7]),
    .smp_line      (smp_line_raw[7]),
    .smp_hit       (smp_hit_raw[7]),
    .smp_slot      (smp_slot_raw[7]),
    .cfg_valid     (cfg_valid_raw[7]),
    .cfg_index     (cfg_index_raw[7]),
    .cfg_data      (cfg_data_raw[7]),
    .part_busy     (busy_raw[7])
  );

  // CONFIGURATION
  staysail_clock_gate u_cg_config (
    .clk         (clk),
    .enable      (config_clock_enable),
    .test_enable (gate_test),
    .gated_clk   (config_clk)
  );

  staysail_top_config u_config (
    .clk                    (config_clk),
    .rst                    (top_rst),
    .cfg_valid              (cfg_valid),
    .cfg_index              (cfg_index),
    .cfg_data               (cfg_data),
    .enable                 (enable),
    .sample_interval        (sample_interval),
    .install_threshold      (install_threshold),
    .age_tick               (age_tick),
    .clock_enable           (config_clock_enable)
  );

  // SAMPLE MERGE
  staysail_clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (sample_clock_enable),
    .test_enable (gate_test),
    .gated_clk   (sample_clk)
  );

  staysail_top_sample_merge u_sample_merge (
    .clk           (sample_clk),
    .clear         (clear),
    .smp_valid     (smp_valid),
    .smp_line      (smp_line),
    .smp_hit       (smp_hit),
    .smp_slot      (smp_slot),
    .sample_valid  (sample_valid),
    .sample_line   (sample_line),
    .sample_hit    (sample_hit),
    .sample_slot   (sample_slot),
    .sample_index0 (sample_index0),
    .sample_index1 (sample_index1),
    .clock_enable  (sample_clock_enable)
  );

  // COUNTING FILTER
  staysail_clock_gate u_cg_filter (
    .clk         (clk),
    .enable      (filter_clock_enable),
    .test_enable (gate_test),
    .gated_clk   (filter_clk)
  );

  staysail_top_filter u_filter (
    .clk               (filter_clk),
    .clear             (clear),
    .enable            (enable),
    .install_threshold (install_threshold),
    .age_tick          (age_tick),
    .sample_valid      (sample_valid),
    .sample_line       (sample_line),
    .sample_index0     (sample_index0),
    .sample_index1     (sample_index1),
    .sample_in_table   (sample_in_table),
    .candidate_valid   (candidate_valid),
    .candidate_line    (candidate_line),
    .clock_enable      (filter_clock_enable)
  );

  // TABLE MASTER
  staysail_clock_gate u_cg_table (
    .clk         (clk),
    .enable      (table_clock_enable),
    .test_enable (gate_test),
    .gated_clk   (table_clk)
  );

  staysail_top_table_master u_table_master (
    .clk             (table_clk),
    .clear           (clear),
    .enable          (enable),
    .drain_request   (drain_request),
    .writes_idle     (writes_idle),
    .lookup_line     (sample_line),
    .lookup_hit      (sample_in_table),
    .candidate_valid (candidate_valid),
    .candidate_line  (candidate_line),
    .touch_valid     (sample_valid & sample_hit),
    .touch_slot      (sample_slot),
    .command_valid   (command_valid),
    .command         (command),
    .command_slot    (command_slot),
    .read_slot       (read_slot),
    .read_line       (read_line),
    .evict_valid     (evict_valid),
    .evict_slot      (evict_slot),
    .evict_taken     (evict_taken),
    .slot_valid      (slot_valid),
    .slot_draining   (slot_draining),
    .bus_command     (bus_command),
    .bus_slot        (bus_slot),
    .bus_line_load   (bus_line_load),
    .clock_enable    (table_clock_enable)
  );

  // TABLE BUS
  staysail_clock_gate u_cg_bus (
    .clk         (clk),
    .enable      (bus_clock_enable),
    .test_enable (gate_test),
    .gated_clk   (bus_clk)
  );

  staysail_top_table_bus u_table_bus (
    .clk          (bus_clk),
    .clear        (clear),
    .command      (bus_command),
    .slot         (bus_slot),
    .line_load    (bus_line_load),
    .line         (candidate_line),
    .fence_done   (fence_done),
    .tbl_cmd      (tbl_cmd),
    .tbl_slot     (tbl_slot),
    .tbl_line     (tbl_line),
    .tbl_clear    (tbl_clear),
    .fnc_release  (fnc_release),
    .clock_enable (bus_clock_enable)
  );

  // DRAIN MERGE CHAIN
  // Row 0 is the north row. Each stage takes the stage above and the row's two partitions,
  // and the last one feeds the drain engine in the band.
  for (genvar r = 0; r < ROWS; r++) begin : gen_merge
    staysail_clock_gate u_cg_merge (
      .clk         (clk),
      .enable      (merge_clock_enable[r]),
      .test_enable (gate_test),
      .gated_clk   (merge_clk[r])
    );

    if (r == 0) begin : gen_top_row
      staysail_top_merge_stage u_merge_stage (
        .clk          (merge_clk[r]),
        .clear        (clear),
        .above_valid  (1'b0),
        .above_ready  (above_ready[r]),
        .above_beat   ('0),
        .left_valid   (drn_valid[r]),
        .left_ready   (drn_ready[r]),
        .left_beat    (drn_beat[r]),
        .right_valid  (drn_valid[r+ROWS]),
        .right_ready  (drn_ready[r+ROWS]),
        .right_beat   (drn_beat[r+ROWS]),
        .out_valid    (merge_valid[r]),
        .out_ready    (merge_ready[r]),
        .out_beat     (merge_beat[r]),
        .clock_enable (merge_clock_enable[r])
      );
    end else begin : gen_lower_row
      staysail_top_merge_stage u_merge_stage (
        .clk          (merge_clk[r]),
        .clear        (clear),
        .above_valid  (merge_valid[r-1]),
        .above_ready  (above_ready[r]),
        .above_beat   (merge_beat[r-1]),
        .left_valid   (drn_valid[r]),
        .left_ready   (drn_ready[r]),
        .left_beat    (drn_beat[r]),
        .right_valid  (drn_valid[r+ROWS]),
        .right_ready  (drn_ready[r+ROWS]),
        .right_beat   (drn_beat[r+ROWS]),
        .out_valid    (merge_valid[r]),
        .out_ready    (merge_ready[r]),
        .out_beat     (merge_beat[r]),
        .clock_enable (merge_clock_enable[r])
      );
    end

    if (r < ROWS - 1) begin : gen_link
      assign merge_ready[r] = above_ready[r+1];
    end
  end

  assign row0_above_ready = above_ready[0];

  // DRAIN ENGINE
  staysail_clock_gate u_cg_drain (
    .clk         (clk),
    .enable      (drain_clock_enable),
    .test_enable (gate_test),
    .gated_clk   (drain_clk)
  );

  staysail_top_drain_engine u_drain_engine (
    .clk           (drain_clk),
    .free_clk      (clk),
    .rst           (top_rst),
    .clear         (clear),
    .pc_drain_req  (pc_drain_req),
    .pc_drain_done (pc_drain_done),
    .drain_request (drain_request),
    .hrq_valid     (hrq_valid),
    .hrq_slot      (hrq_slot),
    .fnc_req       (fnc_req),
    .fence_done    (fence_done),
    .slot_valid    (slot_valid),
    .slot_draining (slot_draining),
    .read_slot     (read_slot),
    .read_line     (read_line),
    .evict_valid   (evict_valid),
    .evict_slot    (evict_slot),
    .evict_taken   (evict_taken),
    .command_valid (command_valid),
    .command       (command),
    .command_slot  (command_slot),
    .beat_valid    (merge_valid[ROWS-1]),
    .beat_ready    (merge_ready[ROWS-1]),
    .beat_chunk    (merge_beat[ROWS-1][BEAT_BITS-1 -: CHUNK_BITS]),
    .beat_data     (merge_beat[ROWS-1][LANES+2 +: DATA_BITS]),
    .beat_mask     (merge_beat[ROWS-1][2 +: LANES]),
    .beat_fp       (merge_beat[ROWS-1][1]),
    .beat_last     (merge_beat[ROWS-1][0]),
    .home_push     (home_push),
    .home_ready    (home_ready),
    .home_addr     (home_addr),
    .home_chunk    (home_chunk),
    .home_data     (home_data),
    .home_mask     (home_mask),
    .home_fp       (home_fp),
    .writes_idle   (writes_idle),
    .clock_enable  (drain_clock_enable)
  );

  // HOME PORT
  staysail_clock_gate u_cg_home (
    .clk         (clk),
    .enable      (home_clock_enable),
    .test_enable (gate_test),
    .gated_clk   (home_clk)
  );

  staysail_top_home_port u_home_port (
    .clk           (home_clk),
    .rst           (top_rst),
    .push          (home_push),
    .push_ready    (home_ready),
    .push_addr     (home_addr),
    .push_chunk    (home_chunk),
    .push_data     (home_data),
    .push_mask     (home_mask),
    .push_fp       (home_fp),
    .home_wr_valid (home_wr_valid),
    .home_wr_ready (home_wr_ready),
    .home_wr_addr  (home_wr_addr),
    .home_wr_chunk (home_wr_chunk),
    .home_wr_data  (home_wr_data),
    .home_wr_mask  (home_wr_mask),
    .home_wr_fp    (home_wr_fp),
    .home_ack      (home_ack),
    .writes_idle   (writes_idle),
    .clock_enable  (home_clock_enable)
  );

endmodule
