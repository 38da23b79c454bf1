// Carry-save reduction of a stack of rows to one sum and one carry vector.
module cde_csa_tree #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // LAYER SIZES

  function automatic int reduce(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int layer_rows(input int layer);
    int count;
    count = ROWS;
    for (int l = 0; l < layer; l++) begin
      count = reduce(count);
    end
    return count;
  endfunction

  function automatic int layer_base(input int layer);
    int base;
    base = 0;
    for (int l = 0; l < layer; l++) begin
      base += layer_rows(l);
    end
    return base;
  endfunction

  function automatic int layer_total();
    int layers;
    layers = 0;
    while (layer_rows(layers) > 2) begin
      layers++;
    end
    return layers;
  endfunction

  localparam int LAYERS = layer_total();
  localparam int NODES  = layer_base(LAYERS) + 2;

  // 3:2 LAYERS

  logic [NODES-1:0][WIDTH-1:0] node;

  assign node[ROWS-1:0] = rows;

  for (genvar l = 0; l < LAYERS; l++) begin : g_layer
    localparam int IN     = layer_base(l);
    localparam int OUT    = layer_base(l + 1);
    localparam int COUNT  = layer_rows(l);
    localparam int GROUPS = COUNT / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = node[IN + 3*g];
      assign b = node[IN + 3*g + 1];
      assign c = node[IN + 3*g + 2];
      assign node[OUT + 2*g]     = a ^ b ^ c;
      assign node[OUT + 2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar p = 0; p < COUNT % 3; p++) begin : g_pass
      assign node[OUT + 2*GROUPS + p] = node[IN + 3*GROUPS + p];
    end
  end

  assign sum   = node[NODES-2];
  assign carry = node[NODES-1];

endmodule
