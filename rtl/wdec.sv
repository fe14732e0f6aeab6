module wdec
  import wdec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    wb_valid,
  input  logic [BEAT_BITS-1:0]    wb_data,
  input  logic                    wb_last,
  output logic                    wb_ready,

  output logic [PORTS-1:0]        eng_valid,
  output logic [PORTS*ROW_BITS-1:0] eng_row,
  input  logic                    eng_stall,

  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    hsel,
  input  logic [1:0]              htrans,
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [11:0]             haddr,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic [31:0]             hrdata,
  output logic                    hresp,

  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int STATUS_EVENTS = 1;
  localparam int SLICE_SCAN = SLICES * SLICE_CHAINS;

  logic rst_main_n;
  logic rst_ingress_port_n;
  logic rst_engine_port_n;
  logic hresetn_q;
  logic [SLICES-1:0] rst_slice_q;
  logic main_reset_clk_n;
  logic fabric_reset_clk_n;
  logic main_reset_hclk_n;
  logic cross_main_q;
  logic cross_fabric_q;
  logic echo_main_n;
  logic echo_fabric_n;
  logic rst_cross_main_n;
  logic rst_cross_fabric_n;
  logic rst_toggle_main_n;
  logic rst_toggle_fabric_n;

  logic                         enable_main;
  logic                         ingress_empty;
  logic                         read_beat;
  logic                         release_entry;
  logic                         head_beat0;
  logic                         head_beat1;
  logic                         head_last;
  logic [BEAT_BITS-1:0]         head_data;

  logic [SLICES-1:0]            stall_slice;
  logic                         stall_north;
  logic                         stall_dispatch;

  logic [SLICES-1:0]            load_valid;
  logic                         load_beat;
  logic [BEAT_BITS-1:0]         load_data;
  logic [SLICES-1:0]            start;
  logic [SLICES-1:0][2:0]       start_port;
  logic                         dispatch_busy;

  logic                         cb_we;
  logic [7:0]                   cb_addr;
  logic [63:0]                  cb_wdata;

  logic [SLICES-1:0][ROW_BITS-1:0] row_data;
  logic [SLICES-1:0][PORTS-1:0] row_valid;
  logic [PORTS-1:0]             port_valid;
  logic [PORTS-1:0][ROW_BITS-1:0] port_row;

  logic                         idle;
  logic                         drop;
  logic                         status_send;
  logic [STATUS_EVENTS:0]       status_main;
  logic                         status_busy;
  logic                         status_valid;
  logic [STATUS_EVENTS:0]       status_fabric;

  logic                         ctrl_send;
  logic                         ctrl_enable;
  logic                         ctrl_busy;
  logic                         word_send;
  logic [71:0]                  word_fabric;
  logic                         word_busy;
  logic                         word_valid;
  logic [71:0]                  word_main;
  logic                         word_done;

  // main reset for the main domain's own logic
  reset_sync u_reset_main (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_out_n (rst_main_n)
  );

  // own copies of the main reset synchronizer for the port gates, which the main one, with
  // the whole domain behind it, is too slow to drive
  reset_sync u_reset_ingress_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_out_n (rst_ingress_port_n)
  );

  reset_sync u_reset_engine_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_out_n (rst_engine_port_n)
  );

  // a reset copy for each slice, beside its pins in the south strip
  always_ff @(posedge clk) begin
    rst_slice_q <= {SLICES{rst_main_n}};
  end

  // hresetn is registered on hclk first, so that the crossing into the main domain starts at a
  // register and the port keeps the AHB budget
  always_ff @(posedge hclk) begin
    hresetn_q <= hresetn;
  end

  // crossing resets, synchronous to their own clock at both edges
  sync_2ff u_sync_reset_main (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (main_reset_clk_n)
  );

  sync_2ff u_sync_reset_fabric_main (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (hresetn_q),
    .q     (fabric_reset_clk_n)
  );

  sync_2ff u_sync_reset_main_fabric (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (main_reset_hclk_n)
  );

  always_ff @(posedge clk) begin
    cross_main_q <= main_reset_clk_n && fabric_reset_clk_n;
  end

  always_ff @(posedge hclk) begin
    cross_fabric_q <= main_reset_hclk_n && hresetn_q;
  end

  // each side clears its toggles only once the echo shows the other side holding its
  // synchronizers, so no toggle moves because of a reset while the other side still listens
  sync_2ff u_sync_echo_main (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (cross_fabric_q),
    .q     (echo_main_n)
  );

  sync_2ff u_sync_echo_fabric (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (cross_main_q),
    .q     (echo_fabric_n)
  );

  assign rst_cross_main_n = cross_main_q;
  assign rst_cross_fabric_n = cross_fabric_q;
  assign rst_toggle_main_n = cross_main_q || echo_main_n;
  assign rst_toggle_fabric_n = cross_fabric_q || echo_fabric_n;

  // ingress
  top_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_main_n),
    .port_rst_n    (rst_ingress_port_n),
    .scan_en       (scan_en),
    .enable        (enable_main),
    .wb_valid      (wb_valid),
    .wb_data       (wb_data),
    .wb_last       (wb_last),
    .wb_ready      (wb_ready),
    .read_beat     (read_beat),
    .release_entry (release_entry),
    .head_beat0    (head_beat0),
    .head_beat1    (head_beat1),
    .head_last     (head_last),
    .head_data     (head_data),
    .empty         (ingress_empty)
  );

  // dispatch
  top_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (rst_main_n),
    .stall         (stall_dispatch),
    .head_beat0    (head_beat0),
    .head_beat1    (head_beat1),
    .head_last     (head_last),
    .head_data     (head_data),
    .read_beat     (read_beat),
    .release_entry (release_entry),
    .load_valid    (load_valid),
    .load_beat     (load_beat),
    .load_data     (load_data),
    .start         (start),
    .start_port    (start_port),
    .busy          (dispatch_busy)
  );

  // engine stall
  top_stall u_stall (
    .clk            (clk),
    .rst_n          (rst_main_n),
    .eng_stall      (eng_stall),
    .stall_slice    (stall_slice),
    .stall_north    (stall_north),
    .stall_dispatch (stall_dispatch)
  );

  // decoder slices
  wdec_slice u_slice0 (
    .clk        (clk),
    .rst_n      (rst_slice_q[0]),
    .stall      (stall_slice[0]),
    .load_valid (load_valid[0]),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .start      (start[0]),
    .start_port (start_port[0]),
    .cb_we      (cb_we),
    .cb_addr    (cb_addr),
    .cb_wdata   (cb_wdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4:0]),
    .row_data   (row_data[0]),
    .row_valid  (row_valid[0]),
    .scan_out   (scan_out[4:0])
  );

  wdec_slice u_slice1 (
    .clk        (clk),
    .rst_n      (rst_slice_q[1]),
    .stall      (stall_slice[1]),
    .load_valid (load_valid[1]),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .start      (start[1]),
    .start_port (start_port[1]),
    .cb_we      (cb_we),
    .cb_addr    (cb_addr),
    .cb_wdata   (cb_wdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in[9:5]),
    .row_data   (row_data[1]),
    .row_valid  (row_valid[1]),
    .scan_out   (scan_out[9:5])
  );

  wdec_slice u_slice2 (
    .clk        (clk),
    .rst_n      (rst_slice_q[2]),
    .stall      (stall_slice[2]),
    .load_valid (load_valid[2]),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .start      (start[2]),
    .start_port (start_port[2]),
    .cb_we      (cb_we),
    .cb_addr    (cb_addr),
    .cb_wdata   (cb_wdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in[14:10]),
    .row_data   (row_data[2]),
    .row_valid  (row_valid[2]),
    .scan_out   (scan_out[14:10])
  );

  wdec_slice u_slice3 (
    .clk        (clk),
    .rst_n      (rst_slice_q[3]),
    .stall      (stall_slice[3]),
    .load_valid (load_valid[3]),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .start      (start[3]),
    .start_port (start_port[3]),
    .cb_we      (cb_we),
    .cb_addr    (cb_addr),
    .cb_wdata   (cb_wdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:15]),
    .row_data   (row_data[3]),
    .row_valid  (row_valid[3]),
    .scan_out   (scan_out[19:15])
  );

  wdec_slice u_slice4 (
    .clk        (clk),
    .rst_n      (rst_slice_q[4]),
    .stall      (stall_slice[4]),
    .load_valid (load_valid[4]),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .start      (start[4]),
    .start_port (start_port[4]),
    .cb_we      (cb_we),
    .cb_addr    (cb_addr),
    .cb_wdata   (cb_wdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in[24:20]),
    .row_data   (row_data[4]),
    .row_valid  (row_valid[4]),
    .scan_out   (scan_out[24:20])
  );

  wdec_slice u_slice5 (
    .clk        (clk),
    .rst_n      (rst_slice_q[5]),
    .stall      (stall_slice[5]),
    .load_valid (load_valid[5]),
    .load_beat  (load_beat),
    .load_data  (load_data),
    .start      (start[5]),
    .start_port (start_port[5]),
    .cb_we      (cb_we),
    .cb_addr    (cb_addr),
    .cb_wdata   (cb_wdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in[29:25]),
    .row_data   (row_data[5]),
    .row_valid  (row_valid[5]),
    .scan_out   (scan_out[29:25])
  );

  // crossbar and port registers
  top_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (rst_main_n),
    .scan_en    (scan_en),
    .stall      (stall_north),
    .row_valid  (row_valid),
    .row_data   (row_data),
    .port_valid (port_valid),
    .port_row   (port_row)
  );

  assign eng_valid = port_valid & {PORTS{rst_engine_port_n}};
  assign eng_row = port_row;

  // main-domain idle and status
  top_status #(
    .EVENTS (STATUS_EVENTS)
  ) u_status (
    .clk           (clk),
    .rst_n         (rst_main_n),
    .rst_cross_n   (rst_cross_main_n),
    .stall         (stall_dispatch),
    .enable        (enable_main),
    .ingress_empty (ingress_empty),
    .dispatch_busy (dispatch_busy),
    .row_valid     (row_valid),
    .port_valid    (port_valid),
    .idle          (idle),
    .event_pulse   (drop),
    .status_busy   (status_busy),
    .status_send   (status_send),
    .status_word   (status_main)
  );

  // codebook write to every slice
  top_codebook_write u_codebook_write (
    .clk         (clk),
    .rst_n       (rst_main_n),
    .rst_cross_n (rst_cross_main_n),
    .slice_rst_n (rst_slice_q),
    .word_valid  (word_valid),
    .word        (word_main),
    .idle        (idle),
    .enable      (enable_main),
    .status_busy (status_busy),
    .cb_we       (cb_we),
    .cb_addr     (cb_addr),
    .cb_wdata    (cb_wdata),
    .drop        (drop),
    .done        (word_done)
  );

  // AHB-Lite slave
  top_ahb_slave #(
    .EVENTS (STATUS_EVENTS)
  ) u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .rst_cross_n  (rst_cross_fabric_n),
    .main_reset   (!main_reset_hclk_n),
    .hsel         (hsel),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .haddr        (haddr),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hrdata       (hrdata),
    .hresp        (hresp),
    .ctrl_send    (ctrl_send),
    .ctrl_enable  (ctrl_enable),
    .ctrl_busy    (ctrl_busy),
    .word_send    (word_send),
    .word         (word_fabric),
    .word_busy    (word_busy),
    .status_valid (status_valid),
    .status_word  (status_fabric)
  );

  // crossings
  cdc_handshake #(
    .WIDTH      (1),
    .RESET_DATA (1'b1)
  ) u_cdc_ctrl (
    .src_clk          (hclk),
    .src_rst_n        (rst_cross_fabric_n),
    .src_toggle_rst_n (rst_toggle_fabric_n),
    .src_send         (ctrl_send),
    .src_data         (ctrl_enable),
    .src_busy         (ctrl_busy),
    .dst_clk          (clk),
    .dst_rst_n        (rst_cross_main_n),
    .dst_toggle_rst_n (rst_toggle_main_n),
    .dst_done         (1'b0),
    .dst_valid        (),
    .dst_data         (enable_main)
  );

  // the codebook word is acknowledged only once it is in the SRAMs, or once its drop is reported
  cdc_handshake #(
    .WIDTH            (72),
    .RESET_DATA       (1'b0),
    .LATE_ACKNOWLEDGE (1'b1)
  ) u_cdc_codebook (
    .src_clk          (hclk),
    .src_rst_n        (rst_cross_fabric_n),
    .src_toggle_rst_n (rst_toggle_fabric_n),
    .src_send         (word_send),
    .src_data         (word_fabric),
    .src_busy         (word_busy),
    .dst_clk          (clk),
    .dst_rst_n        (rst_cross_main_n),
    .dst_toggle_rst_n (rst_toggle_main_n),
    .dst_done         (word_done),
    .dst_valid        (word_valid),
    .dst_data         (word_main)
  );

  cdc_handshake #(
    .WIDTH      (STATUS_EVENTS + 1),
    .RESET_DATA (1'b1)
  ) u_cdc_status (
    .src_clk          (clk),
    .src_rst_n        (rst_cross_main_n),
    .src_toggle_rst_n (rst_toggle_main_n),
    .src_send         (status_send),
    .src_data         (status_main),
    .src_busy         (status_busy),
    .dst_clk          (hclk),
    .dst_rst_n        (rst_cross_fabric_n),
    .dst_toggle_rst_n (rst_toggle_fabric_n),
    .dst_done         (1'b0),
    .dst_valid        (status_valid),
    .dst_data         (status_fabric)
  );

  // top chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:SLICE_SCAN] = '0;

endmodule
