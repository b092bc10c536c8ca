// One request lane with its skid buffer, response queue and response output register.
module l2p_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_reset,
  input  logic        ports_open,
  input  logic        test_enable,

  // REQUEST PORT
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [95:0] req_data,

  // HEAD TO X1
  output logic        head_valid,
  output logic [95:0] head_data,
  input  logic        head_pop,

  // RESPONSE PORT
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [39:0] rsp_data,

  // RESPONSES FROM X2
  input  logic        response_valid,
  input  logic [39:0] response_data,
  output logic        credit_return       // one response left the queue
);

  localparam int QUEUE_DEPTH = 8;

  // SKID BUFFER
  // The head register feeds X1 directly. A request goes straight into the head when it is free and nothing waits
  // in the spare register, else into the spare register.
  // The data clock gates open on the registered ready. A data register that opens without a transfer takes data
  // that its valid bit never covers.
  logic        head_free;
  logic        head_kept;
  logic        head_open;
  logic        spare_valid;
  logic        spare_needed;
  logic        spare_kept;
  logic        spare_open;
  logic [95:0] spare_data;
  logic        head_clk;
  logic        spare_clk;

  assign head_free = ~head_valid | head_pop;
  assign head_kept = ~head_free | spare_valid;
  assign head_open = head_free & (spare_valid | req_ready);
  assign spare_needed = ~head_free | spare_valid;
  assign spare_kept = spare_valid & ~head_free;
  assign spare_open = req_ready & spare_needed;

  l2p_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_open),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : req_data;
  end

  l2p_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_open),
    .test_enable(test_enable),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= req_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= head_kept | (req_valid & req_ready);
      spare_valid <= spare_kept | (req_valid & req_ready & spare_needed);
    end
  end

  // Ready is registered, so it looks one request ahead: it stays high while a register is left free.
  always_ff @(posedge clk) begin
    req_ready <= ports_open & ~port_reset & ~spare_kept & ~(req_valid & req_ready & spare_needed);
  end

  // RESPONSE QUEUE
  // Every arriving response is written at the tail. When the queue is empty it also loads the output register in
  // the same cycle, which pops it again at once, so an empty queue adds no cycle.
  logic [3:0]       queue_write;          // wrap bit and index
  logic [3:0]       queue_read;
  logic [39:0]      queue_data [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic             queue_empty;
  logic             available;
  logic [39:0]      next_response;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    l2p_clock_gate u_gate (
      .clk(clk),
      .enable(response_valid & (queue_write[2:0] == 3'(i))),
      .test_enable(test_enable),
      .gated_clk(queue_clk[i])
    );

    logic [39:0] word;

    always_ff @(posedge queue_clk[i]) begin
      word <= response_data;
    end

    assign queue_data[i] = word;
  end

  assign queue_empty = queue_read == queue_write;
  assign available = ~queue_empty | response_valid;
  assign next_response = queue_empty ? response_data : queue_data[queue_read[2:0]];

  // OUTPUT REGISTER
  // rsp_ready arrives late in the cycle, so every value it steers is prepared for both of its states and
  // rsp_ready only selects between them.
  logic             pop_if_ready;
  logic             pop_if_waiting;
  logic [3:0]       read_if_ready;
  logic [3:0]       read_if_waiting;
  logic             valid_if_ready;
  logic             valid_if_waiting;
  logic [39:0]      data_if_waiting;
  logic             output_open;
  logic             output_clk;

  assign pop_if_ready = available;
  assign pop_if_waiting = available & ~rsp_valid;
  assign read_if_ready = pop_if_ready ? queue_read + 4'd1 : queue_read;
  assign read_if_waiting = pop_if_waiting ? queue_read + 4'd1 : queue_read;
  assign valid_if_ready = available & ~port_reset;
  assign valid_if_waiting = (rsp_valid | available) & ~port_reset;
  assign data_if_waiting = rsp_valid ? rsp_data : next_response;
  assign output_open = available | port_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      credit_return <= 1'b0;
    end else begin
      queue_write <= queue_write + 4'(response_valid);
      queue_read <= rsp_ready ? read_if_ready : read_if_waiting;
      credit_return <= rsp_ready ? pop_if_ready : pop_if_waiting;
    end
  end

  always_ff @(posedge clk) begin
    rsp_valid <= rsp_ready ? valid_if_ready : valid_if_waiting;
  end

  // The gate opens on the registered side alone, and a waiting response is held in the data select.
  l2p_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_open),
    .test_enable(test_enable),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (port_reset)
      rsp_data <= '0;
    else
      rsp_data <= rsp_ready ? next_response : data_if_waiting;
  end

  // CHECKS
  // X1 covers the queue with QUEUE_DEPTH response credits, so a response never finds it full.
  queue_room: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !response_valid || (4'(queue_write - queue_read) < 4'(QUEUE_DEPTH)));
  pop_valid: assert property (@(posedge clk) disable iff (reset !== 1'b0) !head_pop || head_valid);

endmodule
