// Widths, entry layout and the address functions shared by the top and the slices.
package vdtlb_pkg;

  localparam int VA_BITS = 36;
  localparam int PA_BITS = 40;
  localparam int PASID_BITS = 20;
  localparam int FN_BITS = 7;
  localparam int PERM_BITS = 6;
  localparam int SLICES = 8;

  // PAGE SIZES
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_2M = 2'd1;
  localparam logic [1:0] SIZE_1G = 2'd2;

  // ACCESS TYPES
  localparam logic [1:0] ACC_READ = 2'd0;
  localparam logic [1:0] ACC_WRITE = 2'd1;
  localparam logic [1:0] ACC_EXEC = 2'd2;
  localparam logic [1:0] ACC_ATOMIC = 2'd3;

  // WALK OPS
  localparam logic [2:0] OP_ALL = 3'd0;
  localparam logic [2:0] OP_FN = 3'd1;
  localparam logic [2:0] OP_PASID = 3'd2;
  localparam logic [2:0] OP_RANGE = 3'd3;

  // SRAM ROW LAYOUT
  localparam int ROW_VA_LSB = 0;
  localparam int ROW_PASID_LSB = 36;
  localparam int ROW_FN_LSB = 56;
  localparam int ROW_PA_LSB = 63;
  localparam int ROW_PERM_LSB = 103;
  localparam int ROW_BITS = 128;

  typedef struct packed {
    logic [PERM_BITS-1:0] perm;
    logic [PA_BITS-1:0] pa;
    logic [FN_BITS-1:0] fn;
    logic [PASID_BITS-1:0] pasid;
    logic [VA_BITS-1:0] va;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  function automatic logic [ROW_BITS-1:0] entry_to_row(entry_t entry);
    return {{(ROW_BITS - ENTRY_BITS){1'b0}}, entry};
  endfunction

  function automatic entry_t row_to_entry(logic [ROW_BITS-1:0] row);
    return entry_t'(row[ENTRY_BITS-1:0]);
  endfunction

  // SLICE HASH
  function automatic logic [2:0] slice_hash(logic [VA_BITS-1:0] va, logic [PASID_BITS-1:0] pasid,
                                            logic [FN_BITS-1:0] fn);
    logic [44:0] folded;
    logic [2:0] result;
    folded = {va[35:18], pasid, fn};
    result = 3'd0;
    for (int group = 0; group < 15; group++) begin
      result = result ^ folded[3*group +: 3];
    end
    return result;
  endfunction

  // SET INDICES
  function automatic logic [7:0] fold8(logic [PASID_BITS-1:0] pasid, logic [FN_BITS-1:0] fn);
    return pasid[7:0] ^ pasid[15:8] ^ {4'b0, pasid[19:16]} ^ {1'b0, fn};
  endfunction

  function automatic logic [5:0] fold6(logic [PASID_BITS-1:0] pasid, logic [FN_BITS-1:0] fn);
    logic [7:0] wide;
    wide = fold8(pasid, fn);
    return wide[5:0] ^ {4'b0, wide[7:6]};
  endfunction

  function automatic logic [7:0] set_4k(logic [VA_BITS-1:0] va, logic [PASID_BITS-1:0] pasid,
                                        logic [FN_BITS-1:0] fn);
    return va[7:0] ^ fold8(pasid, fn);
  endfunction

  function automatic logic [5:0] set_2m(logic [VA_BITS-1:0] va, logic [PASID_BITS-1:0] pasid,
                                        logic [FN_BITS-1:0] fn);
    return va[14:9] ^ fold6(pasid, fn);
  endfunction

  // PAGE MATCH
  function automatic logic [VA_BITS-1:0] size_mask(logic [1:0] size);
    case (size)
      SIZE_2M: return {{27{1'b1}}, 9'b0};
      SIZE_1G: return {{18{1'b1}}, 18'b0};
      default: return {VA_BITS{1'b1}};
    endcase
  endfunction

  function automatic logic access_allowed(logic [PERM_BITS-1:0] perm, logic [1:0] acc);
    case (acc)
      ACC_READ: return perm[0];
      ACC_WRITE: return perm[1];
      ACC_EXEC: return perm[2];
      default: return perm[0] & perm[1];
    endcase
  endfunction

  // WALK DESCRIPTOR MATCH
  function automatic logic descriptor_match(logic [2:0] op, logic [VA_BITS-1:0] desc_va,
                                            logic [5:0] desc_range, logic [PASID_BITS-1:0] desc_pasid,
                                            logic [FN_BITS-1:0] desc_fn, logic [1:0] size,
                                            logic [VA_BITS-1:0] va, logic [PASID_BITS-1:0] pasid,
                                            logic [FN_BITS-1:0] fn);
    logic [VA_BITS-1:0] keep;
    logic [VA_BITS-1:0] page_bits;
    logic same_fn;
    logic same_pasid;
    same_fn = (fn == desc_fn);
    same_pasid = (pasid == desc_pasid);
    page_bits = size_mask(size);
    for (int bit_index = 0; bit_index < VA_BITS; bit_index++) begin
      keep[bit_index] = (bit_index >= desc_range) & page_bits[bit_index];
    end
    case (op)
      OP_FN: return same_fn;
      OP_PASID: return same_fn & same_pasid;
      OP_RANGE: return same_fn & same_pasid & (((va ^ desc_va) & keep) == '0);
      default: return 1'b1;
    endcase
  endfunction

endpackage
