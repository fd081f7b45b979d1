module pte_capture (
  input  logic        clk,
  input  logic        reset,

  input  logic        cap_valid,
  output logic        cap_ready,
  input  logic [63:0] cap_data,
  input  logic [1:0]  cap_port,
  input  logic        cap_last,

  input  logic        job_event,
  input  logic        job_open,
  input  logic [1:0]  job_port,
  input  logic [3:0]  job_last_block,
  input  logic [1:0]  release_bank,
  output logic [1:0]  bank_full,
  output logic [15:0] frame_errors,

  input  logic        corr_bank,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,

  output logic        ram0_ce,
  output logic        ram0_we,
  output logic [7:0]  ram0_addr,
  output logic [63:0] ram0_wdata,
  input  logic [63:0] ram0_rdata,
  output logic        ram1_ce,
  output logic        ram1_we,
  output logic [7:0]  ram1_addr,
  output logic [63:0] ram1_wdata,
  input  logic [63:0] ram1_rdata
);

  typedef enum logic [1:0] {
    BLOCK_FIRST,
    BLOCK_BODY,
    BLOCK_DISCARD
  } block_state_t;

  logic [63:0]  skid_data [2];
  logic [1:0]   skid_port [2];
  logic [1:0]   skid_last;
  logic [1:0]   skid_fresh;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_write_pointer;
  logic         skid_read_pointer;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic [63:0]  head_data;
  logic [1:0]   head_port;
  logic         head_last;
  logic         head_fresh;

  block_state_t block_state;
  logic [7:0]   word_count;
  logic [1:0]   block_port;
  logic         storing;
  logic         store_bank;
  logic [3:0]   stored_blocks;
  logic         all_stored;
  logic         wants_store;
  logic         stall;
  logic         write_en;
  logic [7:0]   write_addr;
  logic         port_changed;
  logic         frame_error;
  logic         block_complete;

  // skid buffer
  assign push = cap_valid && cap_ready;
  assign head_valid = skid_count != 2'd0;
  assign head_data = skid_data[skid_read_pointer];
  assign head_port = skid_port[skid_read_pointer];
  assign head_last = skid_last[skid_read_pointer];
  assign head_fresh = skid_fresh[skid_read_pointer];
  assign skid_count_next = skid_count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (push) begin
      skid_data[skid_write_pointer] <= cap_data;
      skid_port[skid_write_pointer] <= cap_port;
      skid_last[skid_write_pointer] <= cap_last;
    end
  end

  // a word is fresh if it was accepted after the job started, which the
  // storing rule needs for a first word still waiting in the buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_fresh <= '0;
    end else begin
      if (job_event)
        skid_fresh <= '0;
      if (push)
        skid_fresh[skid_write_pointer] <= !job_event;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
      cap_ready <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (push)
        skid_write_pointer <= !skid_write_pointer;
      if (pop)
        skid_read_pointer <= !skid_read_pointer;
      cap_ready <= skid_count_next != 2'd2;
    end
  end

  // storing decision on the first word of a block
  assign wants_store = job_open && head_fresh && head_port == job_port && !all_stored;
  assign stall = block_state == BLOCK_FIRST && wants_store && bank_full[store_bank];
  assign pop = head_valid && !stall;

  // framing
  assign port_changed = block_state == BLOCK_BODY && head_port != block_port;
  assign block_complete = block_state == BLOCK_BODY && !port_changed && head_last && word_count == 8'd255;

  always_comb begin
    case (block_state)
      BLOCK_FIRST: frame_error = head_last;
      BLOCK_BODY: frame_error = port_changed || (head_last != (word_count == 8'd255));
      default: frame_error = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_state <= BLOCK_FIRST;
      word_count <= '0;
      block_port <= '0;
    end else if (pop) begin
      case (block_state)
        BLOCK_FIRST: begin
          block_port <= head_port;
          word_count <= 8'd1;
          if (!head_last)
            block_state <= BLOCK_BODY;
        end
        BLOCK_BODY: begin
          word_count <= word_count + 8'd1;
          if (head_last)
            block_state <= BLOCK_FIRST;
          else if (frame_error)
            block_state <= BLOCK_DISCARD;
        end
        default: begin
          if (head_last)
            block_state <= BLOCK_FIRST;
        end
      endcase
    end
  end

  // a job start, end or abort clears the banks and drops the block in progress,
  // which is then framed as usual but not stored
  always_ff @(posedge clk) begin
    if (reset) begin
      storing <= 1'b0;
      store_bank <= 1'b0;
      stored_blocks <= '0;
      all_stored <= 1'b0;
      bank_full <= '0;
    end else if (job_event) begin
      storing <= 1'b0;
      store_bank <= 1'b0;
      stored_blocks <= '0;
      all_stored <= 1'b0;
      bank_full <= '0;
    end else begin
      bank_full <= bank_full & ~release_bank;
      if (pop && block_state == BLOCK_FIRST)
        storing <= wants_store && !head_last;
      else if (pop && frame_error)
        storing <= 1'b0;
      if (pop && block_complete && storing) begin
        bank_full[store_bank] <= 1'b1;
        store_bank <= !store_bank;
        stored_blocks <= stored_blocks + 4'd1;
        all_stored <= stored_blocks == job_last_block;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      frame_errors <= '0;
    else if (pop && frame_error && frame_errors != 16'hFFFF)
      frame_errors <= frame_errors + 16'd1;
  end

  // capture memories
  assign write_en = pop && (block_state == BLOCK_FIRST ? wants_store : storing);
  assign write_addr = block_state == BLOCK_FIRST ? 8'd0 : word_count;

  // a stored word is written a cycle after it leaves the skid buffer, from
  // registers, so that the chip enables open the RAM clock gates from
  // registers and the write data moves only when a word is stored
  logic         pending_store;
  logic         pending_bank;
  logic [7:0]   pending_address;
  logic [63:0]  pending_data;

  always_ff @(posedge clk) begin
    if (reset)
      pending_store <= 1'b0;
    else
      pending_store <= write_en;
  end

  always_ff @(posedge clk) begin
    if (write_en) begin
      pending_bank <= store_bank;
      pending_address <= write_addr;
      pending_data <= head_data;
    end
  end

  assign ram0_we = pending_store && !pending_bank;
  assign ram0_ce = ram0_we || (read_en && !corr_bank);
  assign ram0_addr = ram0_we ? pending_address : read_addr;
  assign ram0_wdata = pending_data;

  assign ram1_we = pending_store && pending_bank;
  assign ram1_ce = ram1_we || (read_en && corr_bank);
  assign ram1_addr = ram1_we ? pending_address : read_addr;
  assign ram1_wdata = pending_data;

  assign read_data = corr_bank ? ram1_rdata : ram0_rdata;

  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_before <= reset;
    if (reset && reset_before) begin
      reset_seen <= 1'b1;
    end
  end

  // the correlator reads only a full bank, and a word is stored only into a
  // bank that is not full, so the late write never meets a read of its bank
  store_apart_from_read: assert property (
    @(posedge clk) disable iff (reset || !reset_seen)
    !(pending_store && read_en && pending_bank == corr_bank)
  );

endmodule
