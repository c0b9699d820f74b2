module bist_frame_bench;

  enshi_lfm_tb tb ();

  sram_fault fault ();

endmodule
