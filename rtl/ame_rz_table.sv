// Rotation-zoom candidate table

module ame_rz_table (
  input  logic [2:0] entry,
  output logic       first_rotate,
  output logic       first_negative,
  output logic [2:0] first_shift,
  output logic       second_rotate,
  output logic       second_negative,
  output logic [2:0] second_shift
);

  localparam logic ROTATE = 1'b1;
  localparam logic ZOOM = 1'b0;
  localparam logic PLUS = 1'b0;
  localparam logic MINUS = 1'b1;

  logic [9:0] operations;

  // list both micro-operations of each entry
  always_comb begin
    case (entry)
      3'd0: operations = {ROTATE, PLUS, 3'd4, ROTATE, PLUS, 3'd5};
      3'd1: operations = {ROTATE, MINUS, 3'd4, ROTATE, MINUS, 3'd5};
      3'd2: operations = {ROTATE, PLUS, 3'd5, ROTATE, PLUS, 3'd6};
      3'd3: operations = {ROTATE, MINUS, 3'd5, ROTATE, MINUS, 3'd6};
      3'd4: operations = {ZOOM, PLUS, 3'd4, ZOOM, PLUS, 3'd5};
      3'd5: operations = {ZOOM, MINUS, 3'd4, ZOOM, MINUS, 3'd5};
      3'd6: operations = {ZOOM, PLUS, 3'd5, ZOOM, PLUS, 3'd6};
      default: operations = {ZOOM, MINUS, 3'd5, ZOOM, MINUS, 3'd6};
    endcase
  end

  assign first_rotate = operations[9];
  assign first_negative = operations[8];
  assign first_shift = operations[7:5];
  assign second_rotate = operations[4];
  assign second_negative = operations[3];
  assign second_shift = operations[2:0];

endmodule
