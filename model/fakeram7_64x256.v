// Simulation model of the fakeram7_64x256 macro.
module fakeram7_64x256 (
    output reg  [255:0] rd_out,
    input  wire [5:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] mem [0:63];
    reg [255:0] stuck_bits;
    int         instance_index;
    int         fault_instance;

    // FAULT PLANTING

    // +sram_fault=K sets bit 5 of word 17 stuck at 1 in the model instance
    // that runs its initial block K-th, counting both macro kinds.
    initial begin
        instance_index = sram_model_pkg::instance_count;
        sram_model_pkg::instance_count = sram_model_pkg::instance_count + 1;
        if (instance_index < sram_model_pkg::MODELS) begin
            sram_model_pkg::model_path[instance_index] = $sformatf("%m");
            sram_model_pkg::model_words[instance_index] = 64;
        end
        stuck_bits = '0;
        if ($value$plusargs("sram_fault=%d", fault_instance)) begin
            if (fault_instance == instance_index) begin
                stuck_bits[5] = 1'b1;
                $display("sram fault planted in instance %0d, %m", instance_index);
            end
        end
    end

    // ACCESS

    // Writes replace the word, unlike the kit model, which ORs them in.
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in | ((addr_in == 6'd17) ? stuck_bits : '0);
            end
            rd_out <= mem[addr_in];
        end
    end

    // PORT SAMPLES

    // An unknown enable counts as asserted
    always @(posedge clk) begin
        if (instance_index < sram_model_pkg::MODELS) begin
            sram_model_pkg::port_edges[instance_index] = sram_model_pkg::port_edges[instance_index] + 1;
            sram_model_pkg::port_enable[instance_index] = (ce_in !== 1'b0);
            sram_model_pkg::port_write[instance_index] = (we_in !== 1'b0);
            sram_model_pkg::port_address[instance_index] = $isunknown(addr_in) ? -1 : int'(addr_in);
            sram_model_pkg::port_background[instance_index] = (wd_in === '0) ? 0 : ((wd_in === '1) ? 1 : -1);
        end
    end

endmodule
