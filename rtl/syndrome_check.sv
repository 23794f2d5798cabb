// Check syndromes and early stop
module syndrome_check
  import ldpc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 clear,
  input  logic                                 update_valid_a,
  input  logic                                 update_layer_a,
  input  logic [4:0]                           update_check_a,
  input  logic [4:0]                           update_column_a,
  input  logic [4:0]                           update_index_a,
  input  logic [5:0]                           update_hard_old_a,
  input  logic [5:0]                           update_hard_new_a,
  input  logic                                 update_first_a,
  input  logic                                 update_valid_b,
  input  logic                                 update_layer_b,
  input  logic [4:0]                           update_check_b,
  input  logic [4:0]                           update_column_b,
  input  logic [4:0]                           update_index_b,
  input  logic [5:0]                           update_hard_old_b,
  input  logic [5:0]                           update_hard_new_b,
  input  logic                                 update_first_b,
  input  logic [ROWS-1:0][COLUMNS-1:0][4:0]    shift,
  input  logic [ROWS-1:0][COLUMNS-1:0][5:0]    coefficient,
  output logic                                 all_zero
);

  localparam int PORTS = 2;

  // Input stage
  logic [PORTS-1:0]           input_valid;
  logic [PORTS-1:0]           input_layer;
  logic [PORTS-1:0][4:0]      input_check;
  logic [PORTS-1:0][4:0]      input_column;
  logic [PORTS-1:0][4:0]      input_index;
  logic [PORTS-1:0][5:0]      input_hard_old;
  logic [PORTS-1:0][5:0]      input_hard_new;
  logic [PORTS-1:0]           input_first;

  // Product stage, one target check per row
  logic [PORTS-1:0]                     product_valid;
  logic [PORTS-1:0][ROWS-1:0]           product_rebuild;
  logic [PORTS-1:0][ROWS-1:0][4:0]      product_check;
  logic [PORTS-1:0][ROWS-1:0][5:0]      product_value;

  logic [PORTS-1:0]                     update_enable;
  logic [ROWS-1:0][5:0]                 both_value;
  logic [ROWS-1:0][CIRCULANT-1:0][5:0]  syndrome;

  // Register both update ports
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= '0;
      product_valid <= '0;
    end else begin
      input_valid <= {update_valid_b, update_valid_a};
      product_valid <= input_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_layer <= {update_layer_b, update_layer_a};
    input_check <= {update_check_b, update_check_a};
    input_column <= {update_column_b, update_column_a};
    input_index <= {update_index_b, update_index_a};
    input_hard_old <= {update_hard_old_b, update_hard_old_a};
    input_hard_new <= {update_hard_new_b, update_hard_new_a};
    input_first <= {update_first_b, update_first_a};
  end

  // Weight the decision, or its change, by the coefficient of each row
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      for (int row = 0; row < ROWS; row++) begin
        logic       current;
        logic [5:0] change;
        current = input_layer[port] == row[0];
        change = current ? input_hard_new[port] : input_hard_old[port] ^ input_hard_new[port];
        product_rebuild[port][row] <= current && input_first[port];
        product_check[port][row] <= current ? input_check[port] : input_index[port] - shift[row][input_column[port]];
        product_value[port][row] <= gf_multiply(coefficient[row][input_column[port]], change);
      end
    end
  end

  // Combine the two ports of each row
  assign update_enable = {PORTS{!(rst || clear)}} & product_valid;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      both_value[row] = product_value[0][row] ^ product_value[1][row];
    end
  end

  // Apply both ports to every check, rebuilding a current check at its first write
  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int check = 0; check < CIRCULANT; check++) begin
        logic       hit_a;
        logic       hit_b;
        logic       keep;
        logic [5:0] change;
        hit_a = update_enable[0] && product_check[0][row] == check[4:0];
        hit_b = update_enable[1] && product_check[1][row] == check[4:0];
        keep = !(rst || clear || (hit_a && product_rebuild[0][row]) || (hit_b && product_rebuild[1][row]));
        case ({hit_b, hit_a})
          2'b01: change = product_value[0][row];
          2'b10: change = product_value[1][row];
          2'b11: change = both_value[row];
          default: change = 6'd0;
        endcase
        syndrome[row][check] <= (syndrome[row][check] & {6{keep}}) ^ change;
      end
    end
  end

  // Flag a zero syndrome vector
  always_ff @(posedge clk) begin
    if (rst) begin
      all_zero <= 1'b1;
    end else begin
      all_zero <= ~|syndrome;
    end
  end

endmodule
