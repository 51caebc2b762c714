// Kosciuszko-MD: CU partition decisions and neighbour state of a 64x64 CTU.
module kosciuszko #(
  parameter int REF_SETS = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  // WEST
  input  logic          cand_valid,
  output logic          cand_ready,
  input  logic [63:0]   cand_data,
  input  logic [5:0]    cand_word,
  input  logic          cand_last,
  input  logic          cost_valid,
  output logic          cost_ready,
  input  logic [63:0]   cost_data,

  // NORTH
  output logic          ref_valid,
  input  logic          ref_ready,
  output logic [127:0]  ref_data,
  output logic          ref_last,

  // EAST
  output logic          dec_valid,
  input  logic          dec_ready,
  output logic [63:0]   dec_data,

  // SOUTH
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [11:0]   paddr,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  // ===========================================================================
  // RESETS
  // ===========================================================================

  // Each reset reaches the other domain only through a synchronizer there.
  logic rst_core_n;
  logic rst_apb_n;
  logic core_rst_apb_n;
  logic apb_rst_core_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (rst_core_n)
  );

  reset_sync u_rst_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (rst_apb_n)
  );

  // Its output is data for two flip-flops of the register side, not a reset,
  // so scan does not bypass it.
  reset_sync u_rst_core_apb (
    .clk       (pclk),
    .arst_n    (rst_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_apb_n)
  );

  reset_sync u_rst_apb_core (
    .clk       (clk),
    .arst_n    (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_core_n)
  );

  // The chains are stitched after synthesis.
  assign scan_out = '0;

  // ===========================================================================
  // INTERNAL SIGNALS
  // ===========================================================================

  // Configuration and status
  logic        enable;
  logic        set_request;
  logic        set_take;
  logic [10:0] active_width;
  logic [10:0] active_height;
  logic [15:0] active_lambda;
  logic        error_clear;
  logic        status_running;
  logic        status_idle;
  logic        err_depth;
  logic        err_last;
  logic [4:0]  ctu_column;
  logic [4:0]  ctu_row;
  logic [4:0]  status_column;
  logic [4:0]  status_row;
  logic        ctu_last;
  logic        ctu_start;
  logic [20:0] crossing_flags;

  // West skid buffers
  logic        cand_tag;
  logic        cand_skid_ready;
  logic        cand_skid_valid;
  logic [71:0] cand_skid_data;
  logic        cand_take;
  logic [2:0]  cand_memory;
  logic        cand_direct;
  logic [1:0]  cand_quadrant;
  logic        direct_close;
  logic        cost_skid_ready;
  logic        cost_skid_valid;
  logic [61:0] cost_skid_data;
  logic        cost_take;
  logic        set_sent;

  // CU of the cost, decisions and merges
  logic [1:0]  cu_depth;
  logic [2:0]  cu_x8;
  logic [2:0]  cu_y8;
  logic [1:0]  cu_top;
  logic [1:0]  cu_first_inside;
  logic [2:0]  split_select;
  logic        leaf_select;
  logic [7:0]  copy_busy;
  logic        merge_start;
  logic        merge_done;
  logic        merge_settled;
  logic        writeback_start;
  logic        writeback_done;
  logic        decide_valid;
  logic [1:0]  decide_level;
  logic        decide_split;
  logic [2:0]  level_split;
  logic        chain_done;
  logic [575:0] start_state;
  logic [3:0]  state_words;
  logic        state_started;
  logic [5:0]  writeback_skip;
  logic        dec_held;
  logic        dec_room;
  logic        dec_push;
  logic [63:0] dec_word;
  logic        dec_skid_ready;
  logic        compare_enable;
  logic        compare_clk;

  // Fetch requests and reads
  logic        fetch_valid;
  logic        fetch_ready;
  logic [1:0]  fetch_depth;
  logic [2:0]  fetch_x8;
  logic [2:0]  fetch_y8;
  logic [4:0]  fetch_ctu_column;
  logic [4:0]  fetch_ctu_row;
  logic [7:0]  fetch_width8;
  logic [7:0]  fetch_height8;
  logic        fetch_picture_start;
  logic [2:0]  fetch_split_select;
  logic        fetch_done;
  logic        rd_valid;
  logic        rd_ready;
  logic [3:0]  rd_memory;
  logic [8:0]  rd_address;
  logic        rd_data_valid;
  logic [63:0] rd_data;
  logic        set_valid;
  logic        set_ready;
  logic [127:0] set_data;
  logic         setbuf_enable;
  logic         setbuf_write;
  logic [5:0]   setbuf_address;
  logic [127:0] setbuf_write_data;
  logic [127:0] setbuf_read_data;
  logic        set_last;

  // Line-buffer moves
  logic        move_valid;
  logic        move_ready;
  logic        move_raw;
  logic [3:0]  move_source_memory;
  logic [8:0]  move_source_address;
  logic [5:0]  move_word;
  logic [2:0]  move_byte;
  logic [1:0]  move_length;
  logic [3:0]  move_dest_memory;
  logic [8:0]  move_dest_address;
  logic [2:0]  move_dest_byte;
  logic        move_last;

  // SRAM pins
  logic [7:0]   copy_enable;
  logic [7:0]   copy_write;
  logic [47:0]  copy_address;
  logic [511:0] copy_write_data;
  logic [63:0]  copy_byte_enable;
  logic [511:0] copy_read_data;
  logic         pixel_enable;
  logic         pixel_write;
  logic [8:0]   pixel_address;
  logic [63:0]  pixel_write_data;
  logic [7:0]   pixel_byte_enable;
  logic [63:0]  pixel_read_data;
  logic         mode_enable;
  logic         mode_write;
  logic [8:0]   mode_address;
  logic [31:0]  mode_write_data;
  logic [3:0]   mode_byte_enable;
  logic [31:0]  mode_read_data;

  // ===========================================================================
  // PORT SKID BUFFERS
  // ===========================================================================

  // West ports: the readies come from the walk, which keeps them within the
  // room of these buffers.
  skid_buffer #(.WIDTH(72)) u_cand_skid (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_core_n),
    .in_valid  (cand_valid && cand_ready),
    .in_ready  (cand_skid_ready),
    .in_data   ({cand_tag, cand_word, cand_last, cand_data}),
    .out_valid (cand_skid_valid),
    .out_ready (cand_take),
    .out_data  (cand_skid_data)
  );

  // The reserved bits of a cost are not kept.
  skid_buffer #(.WIDTH(62)) u_cost_skid (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_core_n),
    .in_valid  (cost_valid && cost_ready),
    .in_ready  (cost_skid_ready),
    .in_data   (cost_data[61:0]),
    .out_valid (cost_skid_valid),
    .out_ready (cost_take),
    .out_data  (cost_skid_data)
  );

  skid_buffer #(.WIDTH(129)) u_ref_skid (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_core_n),
    .in_valid  (set_valid),
    .in_ready  (set_ready),
    .in_data   ({set_last, set_data}),
    .out_valid (ref_valid),
    .out_ready (ref_ready),
    .out_data  ({ref_last, ref_data})
  );

  assign set_sent = ref_valid && ref_ready && ref_last;

  // A decision word enters only an empty buffer, so at most one waits.
  skid_buffer #(.WIDTH(64)) u_dec_skid (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_core_n),
    .in_valid  (dec_push),
    .in_ready  (dec_skid_ready),
    .in_data   (dec_word),
    .out_valid (dec_valid),
    .out_ready (dec_ready),
    .out_data  (dec_data)
  );

  assign dec_room = !dec_valid && dec_skid_ready;

  // ===========================================================================
  // UNITS
  // ===========================================================================

  apb_regs u_apb (
    .pclk           (pclk),
    .rst_apb_n      (rst_apb_n),
    .core_rst_apb_n (core_rst_apb_n),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .clk            (clk),
    .rst_core_n     (rst_core_n),
    .apb_rst_core_n (apb_rst_core_n),
    .enable         (enable),
    .set_request    (set_request),
    .active_width   (active_width),
    .active_height  (active_height),
    .active_lambda  (active_lambda),
    .generation     (),
    .error_clear    (error_clear),
    .set_take       (set_take),
    .status_running (status_running),
    .status_idle    (status_idle),
    .err_depth      (err_depth),
    .err_last       (err_last),
    .ctu_column     (status_column),
    .ctu_row        (status_row)
  );

  qt_walk u_walk (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .enable              (enable),
    .set_request         (set_request),
    .set_take            (set_take),
    .width8              (active_width[10:3]),
    .height8             (active_height[10:3]),
    .error_clear         (error_clear),
    .status_running      (status_running),
    .status_idle         (status_idle),
    .err_last            (err_last),
    .ctu_column          (ctu_column),
    .ctu_row             (ctu_row),
    .status_column       (status_column),
    .status_row          (status_row),
    .ctu_last            (ctu_last),
    .ctu_start           (ctu_start),
    .crossing_flags      (crossing_flags),
    .cand_valid          (cand_valid),
    .cand_last           (cand_last),
    .cand_ready          (cand_ready),
    .cand_tag            (cand_tag),
    .cand_skid_ready     (cand_skid_ready),
    .cand_skid_valid     (cand_skid_valid),
    .cand_skid_tag       (cand_skid_data[71]),
    .cand_skid_last      (cand_skid_data[64]),
    .cand_skid_word      (cand_skid_data[70:65]),
    .cand_take           (cand_take),
    .cand_memory         (cand_memory),
    .cand_direct         (cand_direct),
    .cand_quadrant       (cand_quadrant),
    .cost_valid          (cost_valid),
    .cost_ready          (cost_ready),
    .cost_skid_ready     (cost_skid_ready),
    .cost_skid_valid     (cost_skid_valid),
    .cost_take           (cost_take),
    .set_sent            (set_sent),
    .cu_depth            (cu_depth),
    .cu_x8               (cu_x8),
    .cu_y8               (cu_y8),
    .cu_top              (cu_top),
    .cu_first_inside     (cu_first_inside),
    .split_select        (split_select),
    .leaf_select         (leaf_select),
    .copy_busy           (copy_busy),
    .merge_start         (merge_start),
    .direct_close        (direct_close),
    .merge_done          (merge_done),
    .merge_settled       (merge_settled),
    .writeback_done      (writeback_done),
    .decide_valid        (decide_valid),
    .decide_level        (decide_level),
    .decide_split        (decide_split),
    .dec_held            (dec_held),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_depth         (fetch_depth),
    .fetch_x8            (fetch_x8),
    .fetch_y8            (fetch_y8),
    .fetch_ctu_column    (fetch_ctu_column),
    .fetch_ctu_row       (fetch_ctu_row),
    .fetch_width8        (fetch_width8),
    .fetch_height8       (fetch_height8),
    .fetch_picture_start (fetch_picture_start),
    .fetch_split_select  (fetch_split_select),
    .fetch_done          (fetch_done)
  );

  // The compare unit holds no cost for most of a CTU, so its clock stops.
  clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  rd_compare u_compare (
    .clk             (compare_clk),
    .rst_n           (rst_core_n),
    .lambda          (active_lambda),
    .cost_take       (cost_take),
    .cost_data       (cost_skid_data),
    .cu_depth        (cu_depth),
    .cu_path         ({cu_y8[2], cu_x8[2], cu_y8[1], cu_x8[1]}),
    .cu_top          (cu_top),
    .cu_first_inside (cu_first_inside),
    .ctu_start       (ctu_start),
    .crossing_flags  (crossing_flags),
    .ctu_column      (ctu_column),
    .ctu_row         (ctu_row),
    .ctu_last        (ctu_last),
    .error_clear     (error_clear),
    .decide_valid    (decide_valid),
    .decide_level    (decide_level),
    .decide_split    (decide_split),
    .level_split     (level_split),
    .chain_done      (chain_done),
    .err_depth       (err_depth),
    .dec_room        (dec_room),
    .dec_valid       (dec_push),
    .dec_data        (dec_word),
    .dec_held        (dec_held),
    .clock_enable    (compare_enable)
  );

  merge_xbar u_xbar (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (rst_core_n),
    .copy_enable         (copy_enable),
    .copy_write          (copy_write),
    .copy_address        (copy_address),
    .copy_write_data     (copy_write_data),
    .copy_byte_enable    (copy_byte_enable),
    .copy_read_data      (copy_read_data),
    .pixel_enable        (pixel_enable),
    .pixel_write         (pixel_write),
    .pixel_address       (pixel_address),
    .pixel_write_data    (pixel_write_data),
    .pixel_byte_enable   (pixel_byte_enable),
    .pixel_read_data     (pixel_read_data),
    .mode_enable         (mode_enable),
    .mode_write          (mode_write),
    .mode_address        (mode_address),
    .mode_write_data     (mode_write_data),
    .mode_byte_enable    (mode_byte_enable),
    .mode_read_data      (mode_read_data),
    .cand_take           (cand_take),
    .cand_memory         (cand_memory),
    .cand_direct         (cand_direct),
    .cand_quadrant       (cand_quadrant),
    .cand_address        (cand_skid_data[70:65]),
    .cand_data           (cand_skid_data[63:0]),
    .direct_close        (direct_close),
    .copy_busy           (copy_busy),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_memory           (rd_memory),
    .rd_address          (rd_address),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data),
    .merge_start         (merge_start),
    .cu_x8               (cu_x8),
    .cu_y8               (cu_y8),
    .cu_top              (cu_top),
    .cu_first_inside     (cu_first_inside),
    .split_select        (split_select),
    .leaf_select         (leaf_select),
    .level_split         (level_split),
    .chain_done          (chain_done),
    .merge_done          (merge_done),
    .merge_settled       (merge_settled),
    .writeback_start     (writeback_start),
    .writeback_done      (writeback_done),
    .start_state         (start_state),
    .state_words         (state_words),
    .state_started       (state_started),
    .ctu_column          (ctu_column),
    .first_word          (writeback_skip),
    .move_valid          (move_valid),
    .move_ready          (move_ready),
    .move_raw            (move_raw),
    .move_source_memory  (move_source_memory),
    .move_source_address (move_source_address),
    .move_word           (move_word),
    .move_byte           (move_byte),
    .move_length         (move_length),
    .move_dest_memory    (move_dest_memory),
    .move_dest_address   (move_dest_address),
    .move_dest_byte      (move_dest_byte),
    .move_last           (move_last),
    .cost_accepted       (cost_valid && cost_ready)
  );

  line_buffer u_lb (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .writeback_start     (writeback_start),
    .ctu_column          (ctu_column),
    .skip_word           (writeback_skip),
    .move_valid          (move_valid),
    .move_ready          (move_ready),
    .move_raw            (move_raw),
    .move_source_memory  (move_source_memory),
    .move_source_address (move_source_address),
    .move_word           (move_word),
    .move_byte           (move_byte),
    .move_length         (move_length),
    .move_dest_memory    (move_dest_memory),
    .move_dest_address   (move_dest_address),
    .move_dest_byte      (move_dest_byte),
    .move_last           (move_last)
  );

  ref_assembler #(.REF_SETS(REF_SETS)) u_ref (
    .clk                 (clk),
    .rst_n               (rst_core_n),
    .scan_en             (scan_en),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_depth         (fetch_depth),
    .fetch_x8            (fetch_x8),
    .fetch_y8            (fetch_y8),
    .fetch_ctu_column    (fetch_ctu_column),
    .fetch_ctu_row       (fetch_ctu_row),
    .fetch_width8        (fetch_width8),
    .fetch_height8       (fetch_height8),
    .fetch_picture_start (fetch_picture_start),
    .fetch_split_select  (fetch_split_select),
    .start_state         (start_state),
    .state_words         (state_words),
    .state_started       (state_started),
    .fetch_done          (fetch_done),
    .rd_valid            (rd_valid),
    .rd_ready            (rd_ready),
    .rd_memory           (rd_memory),
    .rd_address          (rd_address),
    .rd_data_valid       (rd_data_valid),
    .rd_data             (rd_data),
    .ref_valid           (set_valid),
    .ref_ready           (set_ready),
    .ref_data            (set_data),
    .ref_last            (set_last),
    .set_sent            (),
    .setbuf_enable       (setbuf_enable),
    .setbuf_write        (setbuf_write),
    .setbuf_address      (setbuf_address),
    .setbuf_write_data   (setbuf_write_data),
    .setbuf_read_data    (setbuf_read_data)
  );

  // ===========================================================================
  // MEMORIES
  // ===========================================================================

  sram_64x64 u_setbuf_lo (
    .clk          (clk),
    .enable       (setbuf_enable),
    .write        (setbuf_write),
    .address      (setbuf_address),
    .write_data   (setbuf_write_data[63:0]),
    .byte_enable  (8'hff),
    .read_data    (setbuf_read_data[63:0])
  );

  sram_64x64 u_setbuf_hi (
    .clk          (clk),
    .enable       (setbuf_enable),
    .write        (setbuf_write),
    .address      (setbuf_address),
    .write_data   (setbuf_write_data[127:64]),
    .byte_enable  (8'hff),
    .read_data    (setbuf_read_data[127:64])
  );

  sram_64x64 u_copy_d0_a (
    .clk          (clk),
    .enable       (copy_enable[0]),
    .write        (copy_write[0]),
    .address      (copy_address[5:0]),
    .write_data   (copy_write_data[63:0]),
    .byte_enable  (copy_byte_enable[7:0]),
    .read_data    (copy_read_data[63:0])
  );

  sram_64x64 u_copy_d0_b (
    .clk          (clk),
    .enable       (copy_enable[1]),
    .write        (copy_write[1]),
    .address      (copy_address[11:6]),
    .write_data   (copy_write_data[127:64]),
    .byte_enable  (copy_byte_enable[15:8]),
    .read_data    (copy_read_data[127:64])
  );

  sram_64x64 u_copy_d1_a (
    .clk          (clk),
    .enable       (copy_enable[2]),
    .write        (copy_write[2]),
    .address      (copy_address[17:12]),
    .write_data   (copy_write_data[191:128]),
    .byte_enable  (copy_byte_enable[23:16]),
    .read_data    (copy_read_data[191:128])
  );

  sram_64x64 u_copy_d1_b (
    .clk          (clk),
    .enable       (copy_enable[3]),
    .write        (copy_write[3]),
    .address      (copy_address[23:18]),
    .write_data   (copy_write_data[255:192]),
    .byte_enable  (copy_byte_enable[31:24]),
    .read_data    (copy_read_data[255:192])
  );

  sram_64x64 u_copy_d2_a (
    .clk          (clk),
    .enable       (copy_enable[4]),
    .write        (copy_write[4]),
    .address      (copy_address[29:24]),
    .write_data   (copy_write_data[319:256]),
    .byte_enable  (copy_byte_enable[39:32]),
    .read_data    (copy_read_data[319:256])
  );

  sram_64x64 u_copy_d2_b (
    .clk          (clk),
    .enable       (copy_enable[5]),
    .write        (copy_write[5]),
    .address      (copy_address[35:30]),
    .write_data   (copy_write_data[383:320]),
    .byte_enable  (copy_byte_enable[47:40]),
    .read_data    (copy_read_data[383:320])
  );

  sram_64x64 u_copy_d3_a (
    .clk          (clk),
    .enable       (copy_enable[6]),
    .write        (copy_write[6]),
    .address      (copy_address[41:36]),
    .write_data   (copy_write_data[447:384]),
    .byte_enable  (copy_byte_enable[55:48]),
    .read_data    (copy_read_data[447:384])
  );

  sram_64x64 u_copy_d3_b (
    .clk          (clk),
    .enable       (copy_enable[7]),
    .write        (copy_write[7]),
    .address      (copy_address[47:42]),
    .write_data   (copy_write_data[511:448]),
    .byte_enable  (copy_byte_enable[63:56]),
    .read_data    (copy_read_data[511:448])
  );

  sram_512x64 u_lb_pix (
    .clk          (clk),
    .enable       (pixel_enable),
    .write        (pixel_write),
    .address      (pixel_address),
    .write_data   (pixel_write_data),
    .byte_enable  (pixel_byte_enable),
    .read_data    (pixel_read_data)
  );

  sram_512x32 u_lb_mode (
    .clk          (clk),
    .enable       (mode_enable),
    .write        (mode_write),
    .address      (mode_address),
    .write_data   (mode_write_data),
    .byte_enable  (mode_byte_enable),
    .read_data    (mode_read_data)
  );

endmodule
