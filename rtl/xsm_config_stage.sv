module xsm_config_stage #(
  parameter int COLUMN = 0
) (
  input  logic        core_clk,
  input  logic        reset_n,

  // access from the east
  input  logic        access_valid,
  input  logic        access_broadcast,
  input  logic [2:0]  access_target,
  input  logic        access_write,
  input  logic [9:0]  access_address,
  input  logic [31:0] access_write_data,

  // access passed west
  output logic        west_valid,
  output logic        west_broadcast,
  output logic [2:0]  west_target,

  // partitions of this column
  output logic        south_config_valid,
  output logic        north_config_valid,
  output logic        config_write,
  output logic [9:0]  config_address,
  output logic [31:0] config_write_data,
  input  logic        south_read_valid,
  input  logic [31:0] south_read_data,
  input  logic        north_read_valid,
  input  logic [31:0] north_read_data,

  // answers
  input  logic        west_answer_valid,
  input  logic [31:0] west_answer_data,
  output logic        answer_valid,
  output logic [31:0] answer_data
);

  logic       for_south;
  logic       for_north;

  assign for_south     = access_valid && (access_broadcast || access_target == 3'(COLUMN));
  assign for_north     = access_valid && (access_broadcast || access_target == 3'(COLUMN + 3));

  // access register under the column
  always_ff @(posedge core_clk)
    if (!reset_n) begin
      south_config_valid <= 1'b0;
      north_config_valid <= 1'b0;
    end else begin
      south_config_valid <= for_south;
      north_config_valid <= for_north;
    end

  always_ff @(posedge core_clk)
    if (access_valid) begin
      config_write      <= access_write;
      config_address    <= access_address;
      config_write_data <= access_write_data;
    end

  // the write, address and data registers above also feed the next column
  if (COLUMN > 0) begin : g_forward
    logic [2:0] target_column;

    assign target_column = access_target >= 3'd3 ? access_target - 3'd3 : access_target;

    always_ff @(posedge core_clk)
      if (!reset_n)
        west_valid <= 1'b0;
      else
        west_valid <= access_valid && (access_broadcast || target_column < 3'(COLUMN));

    always_ff @(posedge core_clk)
      if (access_valid) begin
        west_broadcast <= access_broadcast;
        west_target    <= access_target;
      end
  end else begin : g_last
    assign west_valid     = 1'b0;
    assign west_broadcast = 1'b0;
    assign west_target    = '0;
  end

  // answer register, the partitions drive 0 while not answering
  always_ff @(posedge core_clk)
    if (!reset_n)
      answer_valid <= 1'b0;
    else
      answer_valid <= south_read_valid | north_read_valid | west_answer_valid;

  always_ff @(posedge core_clk)
    answer_data <= south_read_data | north_read_data | west_answer_data;

endmodule
