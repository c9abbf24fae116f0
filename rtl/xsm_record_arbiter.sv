module xsm_record_arbiter (
  input  logic       core_clk,
  input  logic       reset_n,
  input  logic [5:0] pending,
  input  logic       scan_end,
  output logic       grant_valid,
  output logic [2:0] grant_partition
);

  // one scan in the chain at a time: the next grant waits until the last beat
  // of the granted scan has reached the east receiver, so no stage ever holds
  // a second grant and the waiting bits have settled
  logic       busy;
  logic [2:0] last_granted;
  logic       found;
  logic [2:0] choice;
  logic [7:0] waiting;

  assign waiting = {2'b00, pending};

  // round robin, starting after the last partition granted
  always_comb begin
    found  = 1'b0;
    choice = '0;
    for (int step = 1; step <= 6; step++) begin
      logic [2:0] candidate;
      candidate = 3'((int'(last_granted) + step) % 6);
      if (!found && waiting[candidate]) begin
        found  = 1'b1;
        choice = candidate;
      end
    end
  end

  always_ff @(posedge core_clk)
    if (!reset_n) begin
      busy         <= 1'b0;
      grant_valid  <= 1'b0;
      last_granted <= 3'd5;
    end else begin
      grant_valid <= !busy && found;
      if (!busy && found) begin
        busy         <= 1'b1;
        last_granted <= choice;
      end else if (scan_end) begin
        busy <= 1'b0;
      end
    end

  assign grant_partition = last_granted;

endmodule
