// ============================================================================
// nde_mult.sv : two-stage signed by 16-bit unsigned multiplier
// ============================================================================

module nde_mult #(
    parameter int WIDTH = 18
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     load,
    input  logic signed [WIDTH-1:0]  multiplicand,
    input  logic [15:0]              multiplier,
    output logic signed [WIDTH+16:0] product
);

    logic                     load_delayed;
    logic signed [WIDTH+8:0]  low_product;
    logic signed [WIDTH+8:0]  high_product;
    logic signed [8:0]        low_byte;
    logic signed [8:0]        high_byte;

    assign low_byte = $signed({1'b0, multiplier[7:0]});
    assign high_byte = $signed({1'b0, multiplier[15:8]});

    // Byte products
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            load_delayed <= 1'b0;
            low_product <= '0;
            high_product <= '0;
        end else begin
            load_delayed <= load;
            if (load) begin
                low_product <= multiplicand * low_byte;
                high_product <= multiplicand * high_byte;
            end
        end

    // Sum
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            product <= '0;
        else if (load_delayed)
            product <= (WIDTH + 17)'(low_product) + ((WIDTH + 17)'(high_product) <<< 8);

endmodule
