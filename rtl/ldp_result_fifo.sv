// Result FIFO in front of the result stream, with the output register as its head entry.
module ldp_result_fifo #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        push_last,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        result_drop,
  output logic        frame_sent
);

  localparam int STORE = DEPTH - 1;          // entries behind the output register
  localparam int POINTER_W = $clog2(STORE);
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [STORE-1:0][31:0]  store_data;
  logic [STORE-1:0]        store_last;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W-1:0]    newest_pointer;
  logic [COUNT_W-1:0]      count;

  // FLOW
  // Full is judged on the entries held at the start of the cycle, so a result that arrives while
  // 32 entries are held is dropped even if the head leaves in the same cycle. The output register
  // is always valid while the store holds entries, so the store count alone tells fullness.
  logic pop;
  logic full;
  logic accept;
  logic drop;
  logic head_free;
  logic from_store;
  logic direct;
  logic to_store;

  assign pop = m_axis_tvalid & m_axis_tready;
  assign full = count == COUNT_W'(STORE);
  assign accept = push & ~full;
  assign drop = push & full;
  assign head_free = ~m_axis_tvalid | m_axis_tready;
  assign from_store = head_free && count != '0;
  assign direct = head_free && count == '0 && accept;
  assign to_store = accept & ~direct;

  // POINTERS
  function automatic logic [POINTER_W-1:0] next_pointer(input logic [POINTER_W-1:0] pointer);
    return pointer == POINTER_W'(STORE - 1) ? '0 : pointer + POINTER_W'(1);
  endfunction

  assign newest_pointer = write_pointer == '0 ? POINTER_W'(STORE - 1) : write_pointer - POINTER_W'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (to_store) begin
      write_pointer <= next_pointer(write_pointer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (from_store) begin
      read_pointer <= next_pointer(read_pointer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (to_store != from_store) begin
      count <= to_store ? count + COUNT_W'(1) : count - COUNT_W'(1);
    end
  end

  // STORE
  // A dropped pixel 511 sets TLAST on the newest entry, which is always in the store because the
  // FIFO is full. If that entry already carries TLAST, it ends the previous frame, and the current
  // frame has lost every result. That frame then leaves no beat and no TLAST on the stream, and
  // only its 512 drops record it. Nothing is added for it, so no empty frame is ever sent.
  logic mark_last;

  assign mark_last = drop & push_last;

  // Every accepted result is written at the write pointer, also when it goes straight to the
  // output register and the pointer stays. This keeps m_axis_tready out of the store's enables.
  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic write_entry;

    assign write_entry = accept && write_pointer == POINTER_W'(e);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_data[e] <= '0;
      end else if (write_entry) begin
        store_data[e] <= push_data;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        store_last[e] <= 1'b0;
      end else if (write_entry) begin
        store_last[e] <= push_last;
      end else if (mark_last && newest_pointer == POINTER_W'(e)) begin
        store_last[e] <= 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  logic [31:0] head_data;
  logic        head_last;

  always_comb begin
    head_data = '0;
    head_last = 1'b0;
    for (int e = 0; e < STORE; e++) begin
      if (read_pointer == POINTER_W'(e)) begin
        head_data = store_data[e];
        head_last = store_last[e];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (head_free) begin
      m_axis_tvalid <= from_store | direct;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tdata <= '0;
      m_axis_tlast <= 1'b0;
    end else if (from_store) begin
      m_axis_tdata <= head_data;
      m_axis_tlast <= head_last;
    end else if (direct) begin
      m_axis_tdata <= push_data;
      m_axis_tlast <= push_last;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_drop <= 1'b0;
      frame_sent <= 1'b0;
    end else begin
      result_drop <= drop;
      frame_sent <= pop & m_axis_tlast;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (rst_n) begin
      assert (!(to_store && count == COUNT_W'(STORE)))
        else $error("result store overflow");
      assert (m_axis_tvalid || count == '0)
        else $error("result store holds entries behind an empty output register");
    end
  end
`endif

endmodule
