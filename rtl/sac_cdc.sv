// Register access crossing between the fabric and core clocks. It is a
// four-phase request and acknowledge: the fabric holds the command under the
// request, the core captures it, performs it in the next cycle and holds the
// result under the acknowledge. Each side sees the other's reset through a
// synchronizer and keeps its half idle while the other side is in reset.
module sac_cdc (
  input  logic        scan_en,

  // Fabric side
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,
  input  logic        rst_core_in_fabric_n,
  output logic        core_ready,
  input  logic        launch,
  input  logic        launch_write,
  input  logic [4:0]  launch_index,
  input  logic [31:0] launch_wdata,
  output logic        done,
  output logic        response_error,
  output logic [31:0] response_rdata,

  // Core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_fabric_in_core_n,
  output logic        command_valid,
  output logic        command_write,
  output logic [4:0]  command_index,
  output logic [31:0] command_wdata,
  input  logic        command_error,
  input  logic [31:0] command_rdata
);

  logic request;
  logic acknowledge;
  logic request_sync;
  logic acknowledge_sync;
  logic fabric_ready;

  // The reset of the other domain is resynchronized before the handshake
  // logic uses it as a condition, since the incoming signals assert
  // asynchronously. The fabric-side synchronizers are not cleared by the
  // fabric reset: core_ready must be valid for the first access after a fabric
  // reset, and an acknowledge still high from before it must hold off the
  // next request.
  sac_sync u_sync_core_reset (
    .clk      (clk_fabric),
    .rst_n    (1'b1),
    .async_in (rst_core_in_fabric_n),
    .sync_out (core_ready)
  );

  sac_sync u_sync_fabric_reset (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (rst_fabric_in_core_n),
    .sync_out (fabric_ready)
  );

  sac_sync u_sync_request (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  sac_sync u_sync_acknowledge (
    .clk      (clk_fabric),
    .rst_n    (1'b1),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Fabric request. A launch during the return to zero of the previous
  // transfer waits as pending until the acknowledge has fallen.
  logic pending;
  logic raise;
  logic launch_clk;
  logic held_write;
  logic [4:0] held_index;
  logic [31:0] held_wdata;

  assign raise = (launch || pending) && !acknowledge_sync;
  assign done  = request && acknowledge_sync;

  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n || !core_ready) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (done) begin
        request <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
      end
      pending <= (launch || pending) && !raise;
    end
  end

  sac_clock_gate u_clock_gate_launch (
    .clk         (clk_fabric),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    held_write <= launch_write;
    held_index <= launch_index;
    held_wdata <= launch_wdata;
  end

  // Core side: capture, perform, acknowledge. No request is taken while the
  // fabric is in reset, so a request left high by a fabric reset with its
  // clock stopped is dropped rather than performed.
  logic capture;
  logic capture_clk;
  logic response_clk;

  assign capture = request_sync && fabric_ready && !command_valid && !acknowledge;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      command_valid <= 1'b0;
      acknowledge   <= 1'b0;
    end else begin
      command_valid <= capture;
      if (command_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  sac_clock_gate u_clock_gate_capture (
    .clk         (clk_core),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    command_write <= held_write;
    command_index <= held_index;
    command_wdata <= held_wdata;
  end

  sac_clock_gate u_clock_gate_response (
    .clk         (clk_core),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= command_error;
    response_rdata <= command_rdata;
  end

endmodule
