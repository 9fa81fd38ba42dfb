// Shared state of the SRAM simulation models.
package sram_model_pkg;

    // Models take their index in the order their initial blocks run
    int instance_count = 0;

endpackage
