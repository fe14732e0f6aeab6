module top_ahb_slave #(
  parameter int EVENTS = 1
) (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              rst_cross_n,
  input  logic              main_reset,

  input  logic              hsel,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [2:0]        hsize,
  input  logic [11:0]       haddr,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic [31:0]       hrdata,
  output logic              hresp,

  output logic              ctrl_send,
  output logic              ctrl_enable,
  input  logic              ctrl_busy,
  output logic              word_send,
  output logic [71:0]       word,
  input  logic              word_busy,
  input  logic              status_valid,
  input  logic [EVENTS:0]   status_word
);

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_CB_ADDR = 3'd2;
  localparam logic [2:0] REG_CB_DATA0 = 3'd3;
  localparam logic [2:0] REG_CB_DATA1 = 3'd4;

  logic        phase_valid_q;
  logic        phase_write_q;
  logic        phase_bad_q;
  logic [2:0]  phase_reg_q;
  logic        error_q;

  logic        ctrl_q;
  logic        ctrl_dirty_q;
  logic [7:0]  cb_addr_q;
  logic [31:0] cb_data0_q;
  logic [31:0] cb_data1_q;
  logic        cb_drop_q;
  logic        cb_abort_q;
  logic        main_reset_q;
  logic        idle;

  logic        address_bad;
  logic        data1_write;
  logic        permit;
  logic        error_now;
  logic        wait_now;
  logic        done;
  logic        status_write;
  logic        abort;
  logic [31:0] status;

  // address phase
  assign address_bad = hsize != 3'b010
                    || haddr[11:5] != '0
                    || haddr[1:0] != 2'b00
                    || haddr[4:2] > REG_CB_DATA1;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_valid_q <= 1'b0;
      phase_write_q <= 1'b0;
      phase_bad_q <= 1'b0;
      phase_reg_q <= '0;
    end else if (hready) begin
      phase_valid_q <= hsel && htrans[1];
      phase_write_q <= hwrite;
      phase_bad_q <= address_bad;
      phase_reg_q <= haddr[4:2];
    end
  end

  // data phase with OKAY, wait states for a busy holding register, or the two-cycle ERROR. A data
  // phase completes only at an edge that samples hresetn high: at the first edge of a reset the
  // registers clear, and hwdata may already carry whatever the bus drives in the reset
  assign data1_write = phase_valid_q && phase_write_q && !phase_bad_q && phase_reg_q == REG_CB_DATA1;
  assign permit = !ctrl_q && idle && !main_reset;
  assign error_now = phase_valid_q && !error_q && (phase_bad_q || (data1_write && !permit));
  assign wait_now = phase_valid_q && !error_q && data1_write && permit && word_busy;
  assign done = hresetn && phase_valid_q && !error_q && !error_now && !wait_now;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_q <= 1'b0;
    end else begin
      error_q <= error_now;
    end
  end

  assign hreadyout = !(error_now || wait_now);
  assign hresp = error_now || error_q;

  // registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_q <= 1'b0;
      cb_addr_q <= '0;
      cb_data0_q <= '0;
      cb_data1_q <= '0;
    end else if (done && phase_write_q) begin
      case (phase_reg_q)
        REG_CTRL: ctrl_q <= hwdata[0];
        REG_CB_ADDR: cb_addr_q <= hwdata[7:0];
        REG_CB_DATA0: cb_data0_q <= hwdata;
        REG_CB_DATA1: begin
          cb_data1_q <= hwdata;
          cb_addr_q <= cb_addr_q + 1'b1;
        end
        default: ;
      endcase
    end
  end

  // codebook word into the holding register
  assign word_send = done && data1_write;
  assign word = {cb_addr_q, hwdata, cb_data0_q};

  // configuration is sent again after every change and after either reset
  always_ff @(posedge hclk) begin
    if (!rst_cross_n) begin
      ctrl_dirty_q <= 1'b1;
    end else if (done && phase_write_q && phase_reg_q == REG_CTRL) begin
      ctrl_dirty_q <= 1'b1;
    end else if (!ctrl_busy) begin
      ctrl_dirty_q <= 1'b0;
    end
  end

  assign ctrl_send = ctrl_dirty_q;
  assign ctrl_enable = ctrl_q;

  // status from the main domain, idle as last reported
  assign idle = status_word[EVENTS];

  assign status_write = done && phase_write_q && phase_reg_q == REG_STATUS;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cb_drop_q <= 1'b0;
    end else if (status_valid && status_word[0]) begin
      cb_drop_q <= 1'b1;
    end else if (status_write && hwdata[8]) begin
      cb_drop_q <= 1'b0;
    end
  end

  // a main reset that begins while a word is in flight may lose it. main_reset_q starts at 1,
  // so that a main reset still running when hresetn ends is not taken for a new one
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      main_reset_q <= 1'b1;
    end else begin
      main_reset_q <= main_reset;
    end
  end

  assign abort = main_reset && !main_reset_q && word_busy;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cb_abort_q <= 1'b0;
    end else if (abort) begin
      cb_abort_q <= 1'b1;
    end else if (status_write && hwdata[9]) begin
      cb_abort_q <= 1'b0;
    end
  end

  assign status = {22'd0, cb_abort_q, cb_drop_q, 5'd0, word_busy, main_reset, idle};

  // read data
  always_comb begin
    hrdata = '0;
    if (phase_valid_q && !phase_write_q && !phase_bad_q) begin
      case (phase_reg_q)
        REG_CTRL: hrdata = {31'd0, ctrl_q};
        REG_STATUS: hrdata = status;
        REG_CB_ADDR: hrdata = {24'd0, cb_addr_q};
        REG_CB_DATA0: hrdata = cb_data0_q;
        REG_CB_DATA1: hrdata = cb_data1_q;
        default: hrdata = '0;
      endcase
    end
  end

endmodule
