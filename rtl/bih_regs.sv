// Register port and control registers. The clk_reg side registers the pins
// and passes each access to clk_core as a request level through a synchronizer
// while the bus holds address and data stable, and an ack level comes back the
// same way with the read data held behind it. We reset the core-side handshake
// with the register reset, so an access the core has taken survives a core reset.
module bih_regs #(
  parameter logic [31:0] BLOCK_ID = 32'hB1C0_0101
) (
  input          clk_reg,
  input          rst_reg,
  input          rst_core_in_reg,
  input          clk_core,
  input          rst_core,
  input          rst_reg_in_core,
  input          scan_en,

  input          reg_req,
  input          reg_write,
  input  [15:0]  reg_addr,
  // Only CTRL and ERR_STATUS take writes, both in bits 7:0
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output         reg_ack,
  output [31:0]  reg_rdata,

  input  [7:0]   err_pulse,
  input  [127:0] err_value,
  input  [10:0]  stat_tracker_used,
  input  [7:0]   stat_snoop_used,
  input          stat_quiet,
  input          cnt_drop,
  input          cnt_bisnp,
  input          cnt_conflict,
  output [3:0]   ctrl_reserve
);

  // Pin registers
  logic        pin_req;
  logic        pin_write;
  logic [15:0] pin_addr;
  logic [7:0]  pin_wdata;

  always_ff @(posedge clk_reg) begin
    pin_req   <= reg_req;
    pin_write <= reg_write;
    pin_addr  <= reg_addr;
    pin_wdata <= reg_wdata[7:0];
  end

  // Register side handshake
  logic        request_level;
  logic        ack_in_reg;
  logic        ack_out;
  logic [31:0] rdata_out;
  logic        request_start;
  logic        request_done;
  logic        ack_release;
  logic        ack_level;
  logic [31:0] read_data;

  bih_sync u_ack_sync (
    .clk (clk_reg),
    .d   (ack_level),
    .q   (ack_in_reg)
  );

  assign request_start = pin_req & ~ack_out & ~request_level & ~ack_in_reg & ~rst_core_in_reg;
  assign request_done  = request_level & ack_in_reg;
  assign ack_release   = ack_out & ~pin_req;

  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      request_level <= 1'b0;
    end else if (request_start) begin
      request_level <= 1'b1;
    end else if (request_done) begin
      request_level <= 1'b0;
    end
  end

  // Read data crosses here, selected by the synchronized ack
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      ack_out   <= 1'b0;
      rdata_out <= '0;
    end else if (request_done) begin
      ack_out   <= 1'b1;
      rdata_out <= read_data;
    end else if (ack_release) begin
      ack_out   <= 1'b0;
      rdata_out <= '0;
    end
  end

  assign reg_ack   = ack_out;
  assign reg_rdata = rdata_out;

  // Core side handshake
  logic request_in_core;
  logic access_accept;
  logic access_busy;

  bih_sync u_request_sync (
    .clk (clk_core),
    .d   (request_level),
    .q   (request_in_core)
  );

  assign access_accept = request_in_core & ~access_busy & ~ack_level & ~rst_core & ~rst_reg_in_core;

  always_ff @(posedge clk_core) begin
    if (rst_reg_in_core) begin
      access_busy <= 1'b0;
      ack_level   <= 1'b0;
    end else begin
      access_busy <= access_accept;
      if (access_busy) begin
        ack_level <= 1'b1;
      end else if (!request_in_core) begin
        ack_level <= 1'b0;
      end
    end
  end

  // Access capture, qualified by the synchronized request
  logic        capture_clock;
  logic        access_write;
  logic [15:0] access_addr;
  logic [7:0]  access_wdata;

  bih_clock_gate u_capture_gate (
    .clk     (clk_core),
    .enable  (access_accept),
    .scan_en (scan_en),
    .gclk    (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    access_write <= pin_write;
    access_addr  <= pin_addr;
    access_wdata <= pin_wdata;
  end

  // Address decode
  logic       access_mapped;
  logic [2:0] access_index;
  logic       register_write;
  logic       ctrl_write;
  logic       err_clear_write;

  assign access_mapped   = (access_addr[15:5] == 11'd0) & (access_addr[1:0] == 2'd0);
  assign access_index    = access_addr[4:2];
  assign register_write  = access_busy & access_write & access_mapped;
  assign ctrl_write      = register_write & (access_index == 3'd1);
  assign err_clear_write = register_write & (access_index == 3'd3);

  // CTRL
  // A write of 0 stores 1: with no reserve, reads that the device holds with their
  // credits could leave no credit for a BIConflict.
  logic [3:0] reserve;
  logic [3:0] reserve_written;

  assign reserve_written = (access_wdata[3:0] == 4'd0) ? 4'd1 : access_wdata[3:0];

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      reserve <= 4'd2;
    end else if (ctrl_write) begin
      reserve <= reserve_written;
    end
  end

  assign ctrl_reserve = reserve;

  // ERR_STATUS
  logic [7:0] err_status;
  logic [7:0] err_clear;
  logic [7:0] err_status_next;

  assign err_clear       = err_clear_write ? access_wdata[7:0] : 8'd0;
  assign err_status_next = (err_status & ~err_clear) | err_pulse;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      err_status <= 8'd0;
    end else begin
      err_status <= err_status_next;
    end
  end

  // ERR_CAPTURE, lowest pulsing bit first
  logic [2:0]  first_bit;
  logic [15:0] first_value;
  logic        capture_valid;
  logic [2:0]  capture_bit;
  logic [15:0] capture_value;
  logic        capture_load;
  logic        capture_clear;
  logic        capture_enable;
  logic        err_capture_clock;

  always_comb begin
    first_bit = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (err_pulse[i]) begin
        first_bit = 3'(i);
      end
    end
  end

  assign first_value    = err_value[16*first_bit +: 16];
  assign capture_load   = ~capture_valid & (|err_pulse);
  assign capture_clear  = capture_valid & (err_status_next == 8'd0);
  assign capture_enable = capture_load | capture_clear | rst_core;

  bih_clock_gate u_err_capture_gate (
    .clk     (clk_core),
    .enable  (capture_enable),
    .scan_en (scan_en),
    .gclk    (err_capture_clock)
  );

  always_ff @(posedge err_capture_clock) begin
    if (rst_core || !capture_load) begin
      capture_valid <= 1'b0;
      capture_bit   <= 3'd0;
      capture_value <= 16'd0;
    end else begin
      capture_valid <= 1'b1;
      capture_bit   <= first_bit;
      capture_value <= first_value;
    end
  end

  // Event counters
  logic [31:0] drop_count;
  logic [31:0] bisnp_count;
  logic [31:0] conflict_count;
  logic        drop_clock;
  logic        bisnp_clock;
  logic        conflict_clock;
  logic        drop_enable;
  logic        bisnp_enable;
  logic        conflict_enable;

  assign drop_enable     = rst_core | (cnt_drop & ~(&drop_count));
  assign bisnp_enable    = rst_core | cnt_bisnp;
  assign conflict_enable = rst_core | cnt_conflict;

  bih_clock_gate u_drop_gate (
    .clk     (clk_core),
    .enable  (drop_enable),
    .scan_en (scan_en),
    .gclk    (drop_clock)
  );

  bih_clock_gate u_bisnp_gate (
    .clk     (clk_core),
    .enable  (bisnp_enable),
    .scan_en (scan_en),
    .gclk    (bisnp_clock)
  );

  bih_clock_gate u_conflict_gate (
    .clk     (clk_core),
    .enable  (conflict_enable),
    .scan_en (scan_en),
    .gclk    (conflict_clock)
  );

  always_ff @(posedge drop_clock) begin
    if (rst_core) begin
      drop_count <= 32'd0;
    end else begin
      drop_count <= drop_count + 32'd1;
    end
  end

  always_ff @(posedge bisnp_clock) begin
    if (rst_core) begin
      bisnp_count <= 32'd0;
    end else begin
      bisnp_count <= bisnp_count + 32'd1;
    end
  end

  always_ff @(posedge conflict_clock) begin
    if (rst_core) begin
      conflict_count <= 32'd0;
    end else begin
      conflict_count <= conflict_count + 32'd1;
    end
  end

  // Read data, zero for writes and unmapped addresses
  logic [31:0] read_value;
  logic        read_clock;

  always_comb begin
    read_value = 32'd0;
    if (access_mapped && !access_write) begin
      case (access_index)
        3'd0: read_value = BLOCK_ID;
        3'd1: read_value = {28'd0, reserve};
        3'd2: read_value = {7'd0, stat_quiet, stat_snoop_used, 5'd0, stat_tracker_used};
        3'd3: read_value = {24'd0, err_status};
        3'd4: read_value = {capture_valid, 12'd0, capture_bit, capture_value};
        3'd5: read_value = drop_count;
        3'd6: read_value = bisnp_count;
        default: read_value = conflict_count;
      endcase
    end
  end

  bih_clock_gate u_read_gate (
    .clk     (clk_core),
    .enable  (access_busy),
    .scan_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

endmodule
