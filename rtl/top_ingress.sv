module top_ingress
  import wdec_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,
  input  logic                 scan_en,
  input  logic                 enable,

  input  logic                 wb_valid,
  input  logic [BEAT_BITS-1:0] wb_data,
  input  logic                 wb_last,
  output logic                 wb_ready,

  input  logic                 read_beat,
  input  logic                 release_entry,
  output logic                 head_beat0,
  output logic                 head_beat1,
  output logic                 head_last,
  output logic [BEAT_BITS-1:0] head_data,
  output logic                 empty
);

  localparam int ENTRIES = 6;
  localparam int READY_FREE = 1;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int FREE_BITS = $clog2(ENTRIES + 1);
  localparam logic [ENTRY_BITS-1:0] LAST_ENTRY = ENTRY_BITS'(ENTRIES - 1);

  logic                  ready_q;
  logic                  phase_q;
  logic                  lost_q;
  logic [FREE_BITS-1:0]  free_q;
  logic [ENTRY_BITS-1:0] tail_q;
  logic [ENTRIES-1:0]    head_q;
  logic [ENTRIES-1:0]    select_q;

  logic                  accept;
  logic                  allocate;
  logic                  keep;
  logic [FREE_BITS-1:0]  free_keep;
  logic [FREE_BITS-1:0]  free_take;
  logic                  ready_keep;
  logic                  ready_take;

  logic                  in_valid_q;
  logic                  in_beat_q;
  logic [ENTRY_BITS-1:0] in_entry_q;
  logic                  in_last_q;
  logic [BEAT_BITS-1:0]  in_data_q;

  logic [ENTRIES-1:0]    beat0_q;
  logic [ENTRIES-1:0]    beat1_q;
  logic [ENTRIES-1:0]    last_q;
  logic [BEAT_BITS-1:0]  slot [ENTRIES][2];
  logic [BEAT_BITS-1:0]  slot_read [ENTRIES];

  // beat counter and allocation at the pins; the next free count and ready are prepared for
  // both outcomes of the handshake, so that wb_valid only selects between them. a beat 0
  // allocates while any entry is free, whatever threshold READY_FREE sets for wb_ready
  assign wb_ready = ready_q && port_rst_n;
  assign accept = wb_valid && wb_ready;
  assign allocate = accept && !phase_q && free_q != 0;
  assign keep = allocate || (accept && phase_q && !lost_q);

  assign free_keep = free_q + FREE_BITS'(release_entry);
  assign free_take = free_q - FREE_BITS'(free_q != 0) + FREE_BITS'(release_entry);
  assign ready_keep = free_keep >= FREE_BITS'(READY_FREE) && (enable || phase_q);
  assign ready_take = phase_q ? free_keep >= FREE_BITS'(READY_FREE) && enable
                              : free_take >= FREE_BITS'(READY_FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      phase_q <= 1'b0;
      lost_q <= 1'b0;
      free_q <= FREE_BITS'(ENTRIES);
      tail_q <= '0;
    end else begin
      ready_q <= accept ? ready_take : ready_keep;
      phase_q <= phase_q ^ accept;
      free_q <= accept && !phase_q ? free_take : free_keep;
      if (accept) begin
        lost_q <= !phase_q && free_q == 0;
      end
      if (allocate) begin
        tail_q <= tail_q == LAST_ENTRY ? '0 : tail_q + 1'b1;
      end
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_beat_q <= 1'b0;
      in_entry_q <= '0;
    end else begin
      in_valid_q <= keep;
      in_beat_q <= phase_q;
      if (allocate) begin
        in_entry_q <= tail_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= wb_data;
    in_last_q <= wb_last;
  end

  // tile buffer
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar b = 0; b < 2; b++) begin : g_beat
      logic                 write;
      logic                 slot_clk;
      logic [BEAT_BITS-1:0] data_q;

      assign write = in_valid_q && in_entry_q == ENTRY_BITS'(e) && in_beat_q == 1'(b);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        data_q <= in_data_q;
      end

      assign slot[e][b] = data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat0_q[e] <= 1'b0;
        beat1_q[e] <= 1'b0;
      end else if (in_valid_q && in_entry_q == ENTRY_BITS'(e)) begin
        if (in_beat_q) begin
          beat1_q[e] <= 1'b1;
        end else begin
          beat0_q[e] <= 1'b1;
        end
      end else if (release_entry && head_q[e]) begin
        beat0_q[e] <= 1'b0;
        beat1_q[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid_q && in_beat_q && in_entry_q == ENTRY_BITS'(e)) begin
        last_q[e] <= in_last_q;
      end
    end
  end

  // head entry, one-hot; select_q is a copy that drives only the AND-OR read multiplexer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= ENTRIES'(1);
      select_q <= ENTRIES'(1);
    end else if (release_entry) begin
      head_q <= {head_q[ENTRIES-2:0], head_q[ENTRIES-1]};
      select_q <= {select_q[ENTRIES-2:0], select_q[ENTRIES-1]};
    end
  end

  assign head_beat0 = (beat0_q & head_q) != '0;
  assign head_beat1 = (beat1_q & head_q) != '0;
  assign head_last = (last_q & head_q) != '0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_read
    assign slot_read[e] = {BEAT_BITS{select_q[e]}} & slot[e][read_beat];
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_data = head_data | slot_read[e];
    end
  end

  assign empty = free_q == FREE_BITS'(ENTRIES) && !phase_q;

endmodule
