module top_dispatch
  import wdec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       stall,

  input  logic                       head_beat0,
  input  logic                       head_beat1,
  input  logic                       head_last,
  input  logic [BEAT_BITS-1:0]       head_data,
  output logic                       read_beat,
  output logic                       release_entry,

  output logic [SLICES-1:0]          load_valid,
  output logic                       load_beat,
  output logic [BEAT_BITS-1:0]       load_data,
  output logic [SLICES-1:0]          start,
  output logic [SLICES-1:0][2:0]     start_port,
  output logic                       busy
);

  localparam int COUNT_BITS = $clog2(ISSUE_CYCLES);
  localparam logic [COUNT_BITS-1:0] COUNT_LOAD = COUNT_BITS'(ISSUE_CYCLES - 1);

  logic [SLICES-1:0]                 deal_q;
  logic                              load_phase_q;
  logic                              read_beat_q;
  logic [2:0]                        tile_port_q;
  logic [SLICES-1:0]                 load_valid_q;
  logic                              load_beat_q;
  logic [BEAT_BITS-1:0]              load_data_q;

  logic [SLICES-1:0][1:0]            queued_q;
  logic [SLICES-1:0][1:0][2:0]       tag_q;
  logic [SLICES-1:0]                 tag_read_q;
  logic [SLICES-1:0]                 tag_write_q;
  logic [SLICES-1:0]                 start_ptr_q;
  logic [SLICES-1:0]                 start_q;
  logic [SLICES-1:0][2:0]            start_port_q;
  logic [PORTS-1:0][COUNT_BITS-1:0]  port_count_q;

  logic [SLICES-1:0]                 deal_room;
  logic                              beat0_go;
  logic                              beat1_go;
  logic [SLICES-1:0]                 consume;
  logic [PORTS-1:0]                  port_load;
  logic [PORTS-1:0][COUNT_BITS-1:0]  port_count_next;
  logic [PORTS-1:0]                  port_pending;
  logic [PORTS-1:0]                  port_free;
  logic [SLICES-1:0][2:0]            head_tag;
  logic [SLICES-1:0]                 candidate;
  logic                              start_go;

  // load bus; deal and start pointers are one-hot over the slices, and read_beat_q is a copy of
  // load_phase_q that drives only the select of the tile buffer's read multiplexer
  for (genvar s = 0; s < SLICES; s++) begin : g_room
    assign deal_room[s] = queued_q[s] == 2'd0 || (queued_q[s] == 2'd1 && !start_q[s]);
  end

  assign beat0_go = !load_phase_q && head_beat0 && (deal_q & deal_room) != '0;
  assign beat1_go = load_phase_q && head_beat1;
  assign read_beat = read_beat_q;
  assign release_entry = beat1_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deal_q <= SLICES'(1);
      load_phase_q <= 1'b0;
      read_beat_q <= 1'b0;
      tile_port_q <= '0;
      load_valid_q <= '0;
      load_beat_q <= 1'b0;
    end else begin
      load_valid_q <= (beat0_go || beat1_go) ? deal_q : '0;
      load_beat_q <= load_phase_q;
      if (beat0_go) begin
        load_phase_q <= 1'b1;
        read_beat_q <= 1'b1;
      end
      if (beat1_go) begin
        load_phase_q <= 1'b0;
        read_beat_q <= 1'b0;
        deal_q <= {deal_q[SLICES-2:0], deal_q[SLICES-1]};
        tile_port_q <= head_last || tile_port_q == 3'(PORTS - 1) ? '0 : tile_port_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_data_q <= head_data;
  end

  // issue counters, which count unstalled cycles like the slices
  always_comb begin
    port_load = '0;
    port_pending = '0;
    for (int s = 0; s < SLICES; s++) begin
      consume[s] = start_q[s] && !stall;
      for (int p = 0; p < PORTS; p++) begin
        if (start_q[s] && start_port_q[s] == 3'(p)) begin
          port_pending[p] = 1'b1;
          port_load[p] = !stall;
        end
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (port_load[p]) begin
        port_count_next[p] = COUNT_LOAD;
      end else if (!stall && port_count_q[p] != 0) begin
        port_count_next[p] = port_count_q[p] - 1'b1;
      end else begin
        port_count_next[p] = port_count_q[p];
      end
      port_free[p] = !port_pending[p] && (port_count_q[p] == 0 || (port_count_q[p] == 1 && !stall));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count_q <= '0;
    end else begin
      port_count_q <= port_count_next;
    end
  end

  // starts in deal order, one per cycle, once the tile is complete and its port is free.
  // a slice needs no counter of its own: among any seven tiles in deal order two share a port,
  // and starts are in order, so a slice's next start comes at least ISSUE_CYCLES after its last
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      logic complete;
      logic head_port_free;
      complete = !(load_phase_q && deal_q[s] && queued_q[s] == 2'd1) || beat1_go;
      head_port_free = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (head_tag[s] == 3'(p) && port_free[p]) begin
          head_port_free = 1'b1;
        end
      end
      candidate[s] = queued_q[s] != 2'd0 && complete && head_port_free;
    end
  end

  assign start_go = (start_ptr_q & candidate) != '0 && (start_q == '0 || !stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ptr_q <= SLICES'(1);
      start_q <= '0;
      start_port_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (start_go && start_ptr_q[s]) begin
          start_q[s] <= 1'b1;
          start_port_q[s] <= head_tag[s];
        end else if (consume[s]) begin
          start_q[s] <= 1'b0;
        end
      end
      if (start_go) begin
        start_ptr_q <= {start_ptr_q[SLICES-2:0], start_ptr_q[SLICES-1]};
      end
    end
  end

  // tiles dealt to each slice and not yet started, with their port tags
  for (genvar s = 0; s < SLICES; s++) begin : g_queue
    logic push;
    logic pop;

    assign push = beat0_go && deal_q[s];
    assign pop = start_go && start_ptr_q[s];
    assign head_tag[s] = tag_q[s][tag_read_q[s]];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued_q[s] <= '0;
        tag_read_q[s] <= 1'b0;
        tag_write_q[s] <= 1'b0;
      end else begin
        queued_q[s] <= queued_q[s] - 2'(pop) + 2'(push);
        if (pop) begin
          tag_read_q[s] <= !tag_read_q[s];
        end
        if (push) begin
          tag_write_q[s] <= !tag_write_q[s];
        end
      end
    end

    // the write slot is free whenever the queue is not full, so it is loaded without waiting for push
    always_ff @(posedge clk) begin
      if (queued_q[s] != 2'd2) begin
        tag_q[s][tag_write_q[s]] <= tile_port_q;
      end
    end
  end

  assign load_valid = load_valid_q;
  assign load_beat = load_beat_q;
  assign load_data = load_data_q;
  assign start = start_q;
  assign start_port = start_port_q;

  assign busy = load_phase_q
             || load_valid_q != '0
             || queued_q != '0
             || start_q != '0
             || port_count_q != '0;

endmodule
