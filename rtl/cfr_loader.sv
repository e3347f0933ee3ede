// Spectrum loader: framer stream into the two halves of the tone store
//
// Point i of a symbol goes to word {half, i} of the half being filled, and the half becomes full once
// point 255, marked by frm_last, has been written. Halves are filled and taken in turn. A short or
// long symbol is discarded with frame_err, and after a reset or a long symbol the points up to the next
// frm_last are dropped. The loop has priority on the single macro port: while tone_own is high its reads
// go to the macro, frm_ready is held low from the next cycle, and the at most two points accepted
// meanwhile wait in a small queue.
module cfr_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        frm_valid,
  output logic        frm_ready,
  input  logic [31:0] frm_data,
  input  logic        frm_last,
  output logic        mem_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [31:0] mem_rdata,
  input  logic        tone_own,
  input  logic        tone_rd_req,
  input  logic [8:0]  tone_rd_addr,
  output logic [31:0] tone_rd_data,
  input  logic        take,
  output logic        take_half,
  output logic        full_waiting,
  input  logic        release_half,
  input  logic        cmd_abort,
  output logic        frame_err
);

  localparam logic [1:0] HALF_EMPTY = 2'd0;
  localparam logic [1:0] HALF_FULL = 2'd1;
  localparam logic [1:0] HALF_USED = 2'd2;

  logic             gclk;
  logic [1:0][1:0]  half_state;
  logic [1:0][1:0]  half_state_next;
  logic             fill_half;
  logic             fill_half_next;
  logic             take_ptr;
  logic             dropping;
  logic             dropping_next;
  logic [7:0]       count;
  logic             accept;
  logic             at_end;
  logic             push;
  logic             pop;
  logic             complete;
  logic             short_symbol;
  logic             long_symbol;
  logic             head_valid;
  logic             tail_valid;
  logic [8:0]       head_addr;
  logic [8:0]       tail_addr;
  logic [31:0]      head_data;
  logic [31:0]      tail_data;
  logic             head_last;
  logic             tail_last;
  logic [8:0]       in_addr;

  // Symbol framing
  assign accept = frm_valid & frm_ready;
  assign at_end = (count == 8'd255);
  assign push = accept & ~dropping;
  assign complete = push & frm_last & at_end;
  assign short_symbol = push & frm_last & ~at_end;
  assign long_symbol = push & ~frm_last & at_end;
  assign in_addr = {fill_half, count};

  always_comb begin
    dropping_next = dropping;
    if (accept && dropping && frm_last) begin
      dropping_next = 1'b0;
    end else if (long_symbol) begin
      dropping_next = 1'b1;
    end
  end

  assign fill_half_next = fill_half ^ complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b1;
      count <= 8'd0;
      fill_half <= 1'b0;
      frame_err <= 1'b0;
    end else begin
      dropping <= dropping_next;
      fill_half <= fill_half_next;
      frame_err <= short_symbol | long_symbol;
      if (accept && (dropping || frm_last || at_end)) begin
        count <= 8'd0;
      end else if (push) begin
        count <= count + 8'd1;
      end
    end
  end

  // Half states
  // A half becomes full when the write of its last point leaves the queue, so a load pass can never
  // read it before that write.
  assign pop = head_valid & ~tone_own;

  always_comb begin
    half_state_next = half_state;
    for (int h = 0; h < 2; h++) begin
      if (pop && head_last && head_addr[8] == 1'(h)) begin
        half_state_next[h] = HALF_FULL;
      end else if (take && take_ptr == 1'(h)) begin
        half_state_next[h] = HALF_USED;
      end else if (release_half && half_state[h] == HALF_USED) begin
        half_state_next[h] = HALF_EMPTY;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_state <= {HALF_EMPTY, HALF_EMPTY};
      take_ptr <= 1'b0;
    end else begin
      half_state <= half_state_next;
      take_ptr <= take_ptr ^ take;
    end
  end

  assign take_half = take_ptr;
  assign full_waiting = (half_state[take_ptr] == HALF_FULL);

  // Ready, registered
  // tone_own is seen one cycle late here, which the second queue entry absorbs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frm_ready <= 1'b0;
    end else begin
      frm_ready <= dropping_next | ((half_state_next[fill_half_next] == HALF_EMPTY) & ~tone_own);
    end
  end

  // Write queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= tail_valid | push;
      tail_valid <= tail_valid & push;
    end else if (push) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  cfr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(frm_valid | head_valid | test_mode),
    .test_enable(scan_en),
    .gclk(gclk)
  );

  always_ff @(posedge gclk) begin
    if (pop) begin
      if (tail_valid) begin
        head_addr <= tail_addr;
        head_data <= tail_data;
        head_last <= tail_last;
      end else if (push) begin
        head_addr <= in_addr;
        head_data <= frm_data;
        head_last <= complete;
      end
      if (tail_valid && push) begin
        tail_addr <= in_addr;
        tail_data <= frm_data;
        tail_last <= complete;
      end
    end else if (push) begin
      if (head_valid) begin
        tail_addr <= in_addr;
        tail_data <= frm_data;
        tail_last <= complete;
      end else begin
        head_addr <= in_addr;
        head_data <= frm_data;
        head_last <= complete;
      end
    end
  end

  // Macro port, the loop first
  assign mem_req = tone_own ? tone_rd_req : head_valid;
  assign mem_we = ~tone_own;
  assign mem_addr = tone_own ? tone_rd_addr : head_addr;
  assign mem_wdata = head_data;
  assign tone_rd_data = mem_rdata;

  // Port and queue rules
  assert property (@(posedge clk) disable iff (!rst_n)
    tone_rd_req |-> (tone_own && !pop));
  // A strobe that abandons a symbol frees its half at the edge that registers cmd_abort, and the read
  // registered at that edge goes out in the abort cycle, while the loop still owns the port; the
  // flushed pipeline drops its data. cmd_abort is read by this rule only.
  assert property (@(posedge clk) disable iff (!rst_n)
    tone_rd_req |-> (half_state[tone_rd_addr[8]] == HALF_USED || cmd_abort));
  assert property (@(posedge clk) disable iff (!rst_n)
    (push && !pop) |-> !tail_valid);
  assert property (@(posedge clk) disable iff (!rst_n)
    (half_state[0] == HALF_USED) |-> (half_state[1] != HALF_USED));
  assert property (@(posedge clk) disable iff (!rst_n)
    take |-> full_waiting);
  assert property (@(posedge clk) disable iff (!rst_n)
    release_half |-> (half_state[0] == HALF_USED || half_state[1] == HALF_USED));
  assert property (@(posedge clk) disable iff (!rst_n)
    push |-> (half_state[fill_half] == HALF_EMPTY));

endmodule
