module pte_tap_out (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic [1:0]  start_port,
  input  logic        abort,
  output logic        done,

  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata,

  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic [1:0]  tap_port,
  output logic        tap_last
);

  logic        sending;
  logic [1:0]  send_port;
  logic [5:0]  send_word;
  logic        read_issue;
  logic [1:0]  occupancy;

  logic        read_pending;
  logic        read_first;
  logic        read_last;
  logic [1:0]  read_port;
  logic [28:0] read_word;

  logic        prefetch_valid;
  logic        prefetch_last;
  logic [1:0]  prefetch_port;
  logic [28:0] prefetch_word;

  logic        out_live;
  logic [28:0] out_word;
  logic        out_free;

  // reads wait for a free slot and give way to the engine's writes
  assign occupancy = 2'(tap_valid) + 2'(prefetch_valid) + 2'(read_pending);
  assign read_issue = sending && !abort && !write_en && occupancy < 2'd2;

  assign ram_ce = write_en || read_issue;
  assign ram_we = write_en;
  assign ram_addr = write_en ? write_addr : {send_port, send_word};
  assign ram_wdata = write_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      sending <= 1'b0;
      send_port <= '0;
      send_word <= '0;
    end else if (abort) begin
      sending <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
      send_port <= start_port;
      send_word <= '0;
    end else if (read_issue) begin
      send_word <= send_word + 6'd1;
      if (send_word == 6'd63)
        sending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort)
      read_pending <= 1'b0;
    else
      read_pending <= read_issue;
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_first <= send_word == 6'd0;
      read_last <= send_word == 6'd63;
      read_port <= send_port;
    end
  end

  // FIRST marks word 0 of a set
  assign read_word = {read_first, ram_rdata[27:0]};

  // output register and prefetch, loaded under tap_ready directly
  assign out_free = !tap_valid || tap_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tap_valid <= 1'b0;
      out_live <= 1'b0;
    end else if (abort) begin
      tap_valid <= tap_valid && !tap_ready;
      out_live <= 1'b0;
    end else if (out_free) begin
      tap_valid <= prefetch_valid || read_pending;
      out_live <= prefetch_valid || read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_word <= '0;
      tap_port <= '0;
      tap_last <= 1'b0;
    end else if (!abort && out_free) begin
      if (prefetch_valid) begin
        out_word <= prefetch_word;
        tap_port <= prefetch_port;
        tap_last <= prefetch_last;
      end else if (read_pending) begin
        out_word <= read_word;
        tap_port <= read_port;
        tap_last <= read_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abort)
      prefetch_valid <= 1'b0;
    else if (out_free)
      prefetch_valid <= prefetch_valid && read_pending;
    else
      prefetch_valid <= prefetch_valid || read_pending;
  end

  always_ff @(posedge clk) begin
    if (read_pending && (prefetch_valid || !out_free)) begin
      prefetch_word <= read_word;
      prefetch_port <= read_port;
      prefetch_last <= read_last;
    end
  end

  assign tap_data = {3'd0, out_word};

  // the set is done when its own last word is taken
  always_ff @(posedge clk) begin
    if (reset)
      done <= 1'b0;
    else
      done <= tap_valid && tap_ready && tap_last && out_live;
  end

endmodule
