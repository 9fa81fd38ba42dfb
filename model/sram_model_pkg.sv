// Shared state of the SRAM simulation models.
package sram_model_pkg;

    // Models take their index in the order their initial blocks run
    int instance_count = 0;

    // Port values at each model's last clock edge, by model index, which the
    // testbench reads to follow the BIST groups
    localparam int MODELS = 64;

    string model_path [MODELS];
    int    model_words [MODELS];
    int    port_edges [MODELS] = '{default: 0};
    bit    port_enable [MODELS];
    bit    port_write [MODELS];
    int    port_address [MODELS];
    int    port_background [MODELS];  // 0 or 1 for a solid word, else -1

endpackage
