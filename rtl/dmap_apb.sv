// APB3 slave in pclk and the four-phase handshake that carries each access into clk.
// The pclk side holds the access in its request registers, raises the request level and
// keeps PREADY low until the synchronized acknowledge is back. The clk side copies the
// request into clk, runs it through the register file and holds the answer while it raises
// the acknowledge. A new request waits for the previous acknowledge to fall, and an answer
// whose request was dropped by a reset is thrown away.
module dmap_apb (
  input  logic        pclk,
  input  logic        clk,
  input  logic        preset,
  input  logic        srst,
  input  logic        core_reset_in_pclk,
  input  logic        apb_reset_in_clk,
  input  logic        test_enable,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  // Accesses are taken at their first selected cycle in either phase, so PENABLE is not read.
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req_valid,
  output logic [11:0] req_address,
  output logic        req_write,
  output logic [31:0] req_write_data,
  input  logic        resp_valid,
  input  logic [31:0] resp_read_data,
  input  logic        resp_error
);

  // pclk side

  logic        acknowledge_sync;
  logic        busy_q;
  logic        request_q;
  logic [11:0] request_address_q;
  logic        request_write_q;
  logic [31:0] request_data_q;
  logic        apb_ready_q;
  logic        apb_error_q;
  logic [31:0] apb_read_data_q;

  logic        acknowledge_q;
  logic [31:0] response_data_q;
  logic        response_error_q;

  logic        start;
  logic        abandon;
  logic        answer;
  logic        finish;
  logic        request_capture_clk;
  logic        read_data_clk;

  dmap_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk(pclk),
    .async_in(acknowledge_q),
    .sync_out(acknowledge_sync)
  );

  // access events
  // An access is taken from any phase once the slave is free, not only from its setup
  // phase, so that one whose setup fell inside the synchronized APB reset is still served.
  assign start = apb_psel & ~busy_q & ~apb_ready_q;
  assign abandon = busy_q & core_reset_in_pclk;
  assign answer = busy_q & ~core_reset_in_pclk & request_q & acknowledge_sync;
  assign finish = (start & core_reset_in_pclk) | abandon | answer;

  // handshake state
  always_ff @(posedge pclk) begin
    if (preset) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
    end else if (start) begin
      busy_q <= ~core_reset_in_pclk;
      request_q <= ~core_reset_in_pclk & ~acknowledge_sync;
    end else if (abandon | answer) begin
      busy_q <= 1'b0;
      request_q <= 1'b0;
    end else if (busy_q & ~acknowledge_sync) begin
      request_q <= 1'b1;
    end
  end

  // held request
  // The words follow the bus while the slave is free and freeze from the edge that takes an
  // access, so the gate enable comes from registers alone and never from the bus. They stay
  // frozen under a reset, so a request that a reset has just dropped keeps its words while
  // the clk side may still be reading them.
  dmap_clock_gate u_request_gate (
    .clk(pclk),
    .enable(~busy_q & ~preset & ~core_reset_in_pclk),
    .test_enable(test_enable),
    .gated_clk(request_capture_clk)
  );

  always_ff @(posedge request_capture_clk) begin
    request_address_q <= apb_paddr;
    request_write_q <= apb_pwrite;
    request_data_q <= apb_pwdata;
  end

  // APB answer
  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_ready_q <= 1'b0;
      apb_error_q <= 1'b0;
    end else begin
      apb_ready_q <= finish;
      apb_error_q <= finish & (~answer | response_error_q);
    end
  end

  // The read word is 0 except in the cycle that completes a read, and it is loaded on every
  // cycle while the slave is free, so an access refused at once needs no enable from the bus.
  dmap_clock_gate u_read_data_gate (
    .clk(pclk),
    .enable(~busy_q | abandon | answer | preset),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (answer & ~preset) begin
      apb_read_data_q <= response_data_q;
    end else begin
      apb_read_data_q <= '0;
    end
  end

  assign apb_pready = apb_ready_q;
  assign apb_pslverr = apb_error_q;
  assign apb_prdata = apb_read_data_q;

  // clk side

  logic        request_sync;
  logic        pending_q;
  logic        discard_q;
  logic        command_valid_q;
  logic [11:0] command_address_q;
  logic        command_write_q;
  logic [31:0] command_data_q;
  logic        issue;
  logic        accept;
  logic        command_clk;
  logic        response_clk;

  dmap_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .async_in(request_q),
    .sync_out(request_sync)
  );

  // issue and answer
  assign issue = request_sync & ~acknowledge_q & ~pending_q & ~srst & ~apb_reset_in_clk;
  assign accept = resp_valid & pending_q & ~discard_q & request_sync & ~apb_reset_in_clk;

  always_ff @(posedge clk) begin
    if (srst) begin
      pending_q <= 1'b0;
      discard_q <= 1'b0;
      command_valid_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      command_valid_q <= issue;

      if (issue) begin
        pending_q <= 1'b1;
      end else if (resp_valid) begin
        pending_q <= 1'b0;
      end

      // A request that falls before its answer is back was dropped by a reset on the pclk
      // side, so its answer must not reach the next access.
      if (resp_valid) begin
        discard_q <= 1'b0;
      end else if (pending_q & (~request_sync | apb_reset_in_clk)) begin
        discard_q <= 1'b1;
      end

      if (accept) begin
        acknowledge_q <= 1'b1;
      end else if (~request_sync | apb_reset_in_clk) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // request copy in clk
  dmap_clock_gate u_command_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_address_q <= request_address_q;
    command_write_q <= request_write_q;
    command_data_q <= request_data_q;
  end

  assign req_valid = command_valid_q;
  assign req_address = command_address_q;
  assign req_write = command_write_q;
  assign req_write_data = command_data_q;

  // held response
  dmap_clock_gate u_response_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_q <= resp_read_data;
    response_error_q <= resp_error;
  end

endmodule
