module cdc_handshake #(
  parameter int WIDTH = 1,
  parameter bit RESET_DATA = 1'b0,
  parameter bit LATE_ACKNOWLEDGE = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_toggle_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_toggle_rst_n,
  input  logic             dst_done,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request_q;
  logic [WIDTH-1:0] hold_q;
  logic             acknowledge;
  logic             take;
  logic             request_seen;
  logic             last_q;
  logic             returned;
  logic             arrive;
  logic             valid_q;
  logic [WIDTH-1:0] data_q;

  // the toggles take a later reset than the synchronizers and the received word, so that no
  // toggle moves because of a reset while the other side still listens

  // source side
  sync_2ff u_sync_acknowledge (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (returned),
    .q     (acknowledge)
  );

  assign src_busy = request_q != acknowledge;
  assign take = src_send && !src_busy && src_rst_n;

  always_ff @(posedge src_clk) begin
    if (!src_toggle_rst_n) begin
      request_q <= 1'b0;
    end else if (take) begin
      request_q <= !request_q;
    end
  end

  // held until acknowledged, so the destination samples stable data
  always_ff @(posedge src_clk) begin
    if (take) begin
      hold_q <= src_data;
    end
  end

  // destination side
  sync_2ff u_sync_request (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  assign arrive = dst_rst_n && request_seen != last_q;

  always_ff @(posedge dst_clk) begin
    if (!dst_toggle_rst_n) begin
      last_q <= 1'b0;
    end else if (dst_rst_n) begin
      last_q <= request_seen;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= arrive;
    end
  end

  if (RESET_DATA) begin : g_data_reset
    always_ff @(posedge dst_clk) begin
      if (!dst_rst_n) begin
        data_q <= '0;
      end else if (arrive) begin
        data_q <= hold_q;
      end
    end
  end else begin : g_data
    always_ff @(posedge dst_clk) begin
      if (arrive) begin
        data_q <= hold_q;
      end
    end
  end

  // acknowledge on arrival, or only when the destination reports the word done
  if (LATE_ACKNOWLEDGE) begin : g_late
    logic returned_q;

    always_ff @(posedge dst_clk) begin
      if (!dst_toggle_rst_n) begin
        returned_q <= 1'b0;
      end else if (dst_rst_n && dst_done) begin
        returned_q <= last_q;
      end
    end

    assign returned = returned_q;
  end else begin : g_early
    assign returned = last_q;
  end

  assign dst_valid = valid_q;
  assign dst_data = data_q;

endmodule
