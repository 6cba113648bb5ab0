// ============================================================================
// nde_bank.sv : one line-buffer bank with its read register
// ============================================================================

module nde_bank (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         read,
    input  logic [8:0]   read_addr,
    input  logic         write,
    input  logic [8:0]   write_addr,
    input  logic [63:0]  write_data,
    output logic [63:0]  read_data
);

    logic        memory_enable;
    logic        memory_write;
    logic [8:0]  memory_addr;
    logic [63:0] memory_data;

    assign memory_enable = read || write;
    assign memory_write  = write && !read;
    assign memory_addr   = read ? read_addr : write_addr;

    nde_bank_mem u_mem (
        .clk   (clk),
        .en    (memory_enable),
        .we    (memory_write),
        .addr  (memory_addr),
        .wdata (write_data),
        .rdata (memory_data)
    );

    // Read data goes straight into the register, which holds it until the
    // next read.
    logic read_sent;
    logic read_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_sent <= 1'b0;
        end else begin
            read_sent <= read;
        end
    end

    nde_clkgate u_read_gate (
        .clk     (clk),
        .en      (read_sent),
        .test_en (scan_en),
        .gclk    (read_clock)
    );

    always_ff @(posedge read_clock or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= memory_data;
        end
    end

endmodule
