package rtm_tb_pkg;

  // tag upset: each increment of tag_flip_count flips tag_flip_mask in word tag_flip_address of every tag SRAM
  int unsigned tag_flip_count = 0;
  logic [6:0] tag_flip_address = '0;
  logic [63:0] tag_flip_mask = '0;

endpackage
