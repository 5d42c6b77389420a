// Fabric interface
module beq_fabric_if #(
  parameter logic [31:0] CUT_RESPONSE_WORD = 32'hF000_00FF
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        scan_mode,

  output logic        core_rst,
  output logic        link_rst,
  output logic        fab_rst,

  input  logic        ctl_in_valid,
  output logic        ctl_in_ready,
  input  logic        ctl_in_last,
  input  logic [31:0] ctl_in_data,

  output logic        ctl_out_valid,
  input  logic        ctl_out_ready,
  output logic        ctl_out_last,
  output logic [31:0] ctl_out_data,

  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_last,
  output logic [31:0] request_data,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic        response_last,
  input  logic [31:0] response_data
);

  logic fab_rst_in_core;
  logic core_rst_in_fab;
  logic fab_link_rst;
  logic core_only_rst;

  logic        inbound_valid;
  logic        inbound_ready;
  logic        inbound_accept;
  logic        inbound_open;
  logic        inbound_discard;

  logic        outbound_valid;
  logic        outbound_pop;
  logic        outbound_fifo_last;
  logic [31:0] outbound_fifo_data;
  logic        outbound_held;
  logic        outbound_accept;
  logic        outbound_free;
  logic        outbound_open;
  logic        outbound_open_next;
  logic        close_pending;
  logic        load_close;

  // Synchronize both resets into the core
  beq_reset_sync core_reset_sync (
    .clk       (core_clk),
    .rst_n_a   (core_rst_n),
    .rst_n_b   (1'b1),
    .scan_mode (scan_mode),
    .rst       (core_rst)
  );

  beq_sync #(
    .WIDTH (1)
  ) fab_reset_into_core_sync (
    .clk (core_clk),
    .d   (~fab_rst_n),
    .q   (fab_rst_in_core)
  );

  assign link_rst = core_rst || (fab_rst_in_core && !scan_mode);

  // Synchronize both resets into the fabric side
  beq_reset_sync fab_reset_sync (
    .clk       (fab_clk),
    .rst_n_a   (fab_rst_n),
    .rst_n_b   (1'b1),
    .scan_mode (scan_mode),
    .rst       (fab_rst)
  );

  beq_sync #(
    .WIDTH (1)
  ) core_reset_into_fab_sync (
    .clk (fab_clk),
    .d   (~core_rst_n),
    .q   (core_rst_in_fab)
  );

  assign fab_link_rst = fab_rst || (core_rst_in_fab && !scan_mode);
  assign core_only_rst = core_rst_in_fab && !scan_mode && !fab_rst;

  // Accept request words
  // Ready follows the synchronized resets only. Gating it with the raw ports as well let a reset
  // edge reach the framing registers and FIFO pointers within one fab_clk cycle of the capture.
  assign ctl_in_ready = !fab_link_rst && (inbound_discard || inbound_ready);
  assign inbound_accept = ctl_in_valid && ctl_in_ready;
  assign inbound_valid = ctl_in_valid && !inbound_discard;

  beq_async_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (3)
  ) request_fifo (
    .write_clk   (fab_clk),
    .write_rst   (fab_link_rst),
    .write_valid (inbound_valid),
    .write_ready (inbound_ready),
    .write_data  ({ctl_in_last, ctl_in_data}),
    .read_clk    (core_clk),
    .read_rst    (link_rst),
    .read_valid  (request_valid),
    .read_ready  (request_ready),
    .read_data   ({request_last, request_data})
  );

  // Track request framing
  // After a reset of the core alone the rest of a cut request is dropped up to its last word,
  // so that the restarted parser never takes a data word for a header.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      inbound_open <= 1'b0;
      inbound_discard <= 1'b0;
    end else begin
      if (inbound_accept) begin
        inbound_open <= !ctl_in_last;
      end
      if (core_only_rst && inbound_open) begin
        inbound_discard <= 1'b1;
      end else if (inbound_accept && ctl_in_last) begin
        inbound_discard <= 1'b0;
      end
    end
  end

  // Carry responses to the fabric
  beq_async_fifo #(
    .WIDTH     (33),
    .ADDR_BITS (3)
  ) response_fifo (
    .write_clk   (core_clk),
    .write_rst   (link_rst),
    .write_valid (response_valid),
    .write_ready (response_ready),
    .write_data  ({response_last, response_data}),
    .read_clk    (fab_clk),
    .read_rst    (fab_link_rst),
    .read_valid  (outbound_valid),
    .read_ready  (outbound_pop),
    .read_data   ({outbound_fifo_last, outbound_fifo_data})
  );

  // Drive response words from a register
  assign ctl_out_valid = outbound_held && !fab_rst;
  assign outbound_accept = ctl_out_valid && ctl_out_ready;
  assign outbound_free = !outbound_held || outbound_accept;
  assign outbound_open_next = outbound_accept ? !ctl_out_last : outbound_open;
  assign load_close = outbound_free && close_pending && outbound_open_next;
  assign outbound_pop = outbound_free && !close_pending;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      outbound_held <= 1'b0;
      ctl_out_last <= 1'b0;
      ctl_out_data <= '0;
    end else if (load_close) begin
      outbound_held <= 1'b1;
      ctl_out_last <= 1'b1;
      ctl_out_data <= CUT_RESPONSE_WORD;
    end else if (outbound_pop && outbound_valid) begin
      outbound_held <= 1'b1;
      ctl_out_last <= outbound_fifo_last;
      ctl_out_data <= outbound_fifo_data;
    end else if (outbound_free) begin
      outbound_held <= 1'b0;
    end
  end

  // Close a cut response
  // The word in the output register is kept through a reset of the core alone, because valid
  // must not drop before the word is taken. An open response is then ended with an error word.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      outbound_open <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      outbound_open <= outbound_open_next;
      if (core_only_rst) begin
        close_pending <= 1'b1;
      end else if (outbound_free) begin
        close_pending <= 1'b0;
      end
    end
  end

endmodule
