  function automatic int floor_div64(input int x);
    return x >= 0 ? x / 64 : -((-x + 63) / 64);
  endfunction

  function automatic int superstrip(input int chip, input int strip, input int split);
    return ((chip << 8) | strip) >> (8 - split);
  endfunction

  // Bin of a hit within its module, as the interface note's conversion gives it
  function automatic int bin_part(input int chip, input int strip, input int split,
                                  input int groups);
    int low;
    low = strip & ((1 << groups) - 1);
    return ((((chip << 8) | strip) >> (8 - split + groups)) << groups | low) % 512;
  endfunction

  // segment_image and module_image are the table images of the including testbench.
  function automatic global_word_t model_convert(input link_word_t word, input int event_number,
                                                 input logic [NUM_LAYERS-1:0][1:0] split,
                                                 input logic [NUM_LAYERS-1:0][1:0] groups);
    global_word_t result;
    int module_id, chip, strip, zseg, layer;
    int phi_base, phi_step, r_base, r_step, z_base, z_step, bin_base;
    logic [53:0] segment;
    logic [35:0] module_entry;
    result = '0;
    result.kind = word.kind;
    result.event_number = EVENT_BITS'(event_number);
    if (word.kind != LK_HIT)
      return result;
    module_id = int'(word.word[23:16]);
    chip      = int'(word.word[15:13]);
    strip     = int'(word.word[12:5]);
    zseg      = int'(word.word[4:0]);
    segment      = segment_image[{module_id[7:0], chip[2:0]}];
    module_entry = module_image[module_id];
    phi_base = int'(segment[53:36]);
    phi_step = int'($signed(segment[35:24]));
    r_base   = int'(segment[23:10]);
    r_step   = int'($signed(segment[9:0]));
    z_base   = int'(module_entry[35:23]);
    z_step   = int'(module_entry[22:12]);
    bin_base = int'(module_entry[8:0]);
    layer    = int'(module_entry[11:9]);
    result.layer = module_entry[11:9];
    result.phi = 18'((phi_base + floor_div64(strip * phi_step + 32)) & 32'h3FFFF);
    result.r   = 14'((r_base + floor_div64(strip * r_step + 32)) & 32'h3FFF);
    result.z   = 13'((z_base + (zseg * z_step + 8) / 16) & 32'h1FFF);
    result.bin = 9'((bin_base + (layer < NUM_LAYERS ? bin_part(chip, strip, int'(split[layer]),
                                                              int'(groups[layer]))
                                                    : bin_part(chip, strip, 0, 0)))
                    & 32'h1FF);
    return result;
  endfunction
