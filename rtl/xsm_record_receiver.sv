module xsm_record_receiver #(
  parameter int WIDTH = 65
) (
  input  logic             core_clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             credit
);

  localparam int DEPTH = xsm_pkg::RECORD_CREDITS;
  localparam int POINTER = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;

  // the sender holds DEPTH credits, so a push always finds a free entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    xsm_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (push && write_pointer == POINTER'(i)),
      .scan_en     (scan_en),
      .gated_clock (entry_clock[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i])
      stored <= push_data;

    assign entry[i] = stored;
  end

  always_ff @(posedge core_clk)
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credit        <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count  <= count + (POINTER+1)'(push) - (POINTER+1)'(pop);
      credit <= pop;
    end

  assign head_valid = count != '0;
  assign head_data  = entry[read_pointer];

endmodule
