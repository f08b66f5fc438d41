// Query partition reference model
package spu_model;

  localparam int unsigned FILL_LIMIT = 16;

  // Register addresses
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h001;
  localparam bit [11:0] REG_LOCK = 12'h002;
  localparam bit [11:0] REG_KERNEL = 12'h003;
  localparam bit [11:0] REG_INGRESS = 12'h004;
  localparam bit [11:0] REG_CLEAR = 12'h005;
  localparam bit [11:0] REG_RESULT = 12'h006;
  localparam bit [11:0] REG_CYCLES = 12'h007;
  localparam bit [11:0] REG_BIST = 12'h008;
  localparam bit [11:0] REG_CONST = 12'h010;
  localparam bit [11:0] REG_GROUP = 12'h020;
  localparam bit [11:0] REG_DESC = 12'h030;
  localparam bit [11:0] REG_UOP = 12'h100;
  localparam bit [11:0] REG_CLUSTER_ID = 12'h000;
  localparam bit [11:0] REG_CLUSTER_STATUS = 12'h001;
  localparam bit [3:0] TARGET_CLUSTER = 4'd8;

  // Status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_LOCK = 1;
  localparam int STATUS_BIST_RUNNING = 2;
  localparam int STATUS_BATCH_HELD = 3;
  localparam int STATUS_RESULT_HELD = 4;
  localparam int STATUS_IN_OVERFLOW = 5;
  localparam int STATUS_OUT_OVERFLOW = 6;
  localparam int STATUS_KERNEL_ERROR = 7;
  localparam int STATUS_BIST_FAILED = 8;
  localparam int STATUS_BIST_DONE = 9;

  // Filter operations
  localparam int FOP_ALL = 0;
  localparam int FOP_EQUAL = 1;
  localparam int FOP_NOT_EQUAL = 2;
  localparam int FOP_BELOW = 3;
  localparam int FOP_AT_OR_ABOVE = 4;
  localparam int FOP_AT_OR_BELOW = 5;
  localparam int FOP_ABOVE = 6;
  localparam int FOP_NONE = 7;

  typedef bit [31:0] attribute_t;

  typedef struct packed {
    bit last;
    bit [3:0] count;
    bit [255:0] data;
  } egress_beat_t;

  // Descriptor fields
  function automatic int unsigned desc_base(bit [31:0] desc);
    return desc[7:0];
  endfunction

  function automatic int unsigned desc_tuples(bit [31:0] desc);
    return desc[19:8];
  endfunction

  function automatic int unsigned desc_width(bit [31:0] desc);
    return desc[23:20];
  endfunction

  // Rows that a batch through the descriptor owns
  function automatic int unsigned desc_rows(bit [31:0] desc);
    return (desc[19:8] * desc[23:20] + 15) / 16;
  endfunction

  function automatic bit desc_in_input_area(bit [31:0] desc);
    return desc[7:0] < 128;
  endfunction

  function automatic bit [31:0] make_desc(int unsigned base, int unsigned tuples, int unsigned width);
    bit [31:0] desc;
    desc = '0;
    desc[7:0] = base[7:0];
    desc[19:8] = tuples[11:0];
    desc[23:20] = width[3:0];
    return desc;
  endfunction

  // Write check of a descriptor
  function automatic bit desc_accepted(bit [31:0] desc);
    int unsigned base;
    int unsigned tuples;
    int unsigned width;
    int unsigned rows;
    int unsigned area_end;
    base = desc_base(desc);
    tuples = desc_tuples(desc);
    width = desc_width(desc);
    if (width == 0 || width > 8)
      return 0;
    if (tuples > 2048)
      return 0;
    rows = (tuples * width + 15) / 16;
    area_end = desc_in_input_area(desc) ? 128 : 256;
    return base + rows <= area_end;
  endfunction

  function automatic bit [31:0] desc_readback(bit [31:0] desc);
    return desc & 32'h00FF_FFFF;
  endfunction

  // Micro-op encoding
  function automatic bit [63:0] make_uop(
      bit last_uop, bit release_rows, bit project, bit aggregate, bit count,
      int unsigned group, int unsigned dst,
      int unsigned fattr, int unsigned fop, int unsigned fconst,
      int unsigned aattr, int unsigned mconst, int unsigned aconst,
      bit [7:0] pmask);
    bit [63:0] uop;
    uop = '0;
    uop[63] = last_uop;
    uop[62] = release_rows;
    uop[61] = project;
    uop[60] = aggregate;
    uop[59] = count;
    uop[57:56] = group[1:0];
    uop[51:48] = dst[3:0];
    uop[47:45] = fattr[2:0];
    uop[44:42] = fop[2:0];
    uop[41:39] = fconst[2:0];
    uop[38:36] = aattr[2:0];
    uop[35:33] = mconst[2:0];
    uop[32:30] = aconst[2:0];
    uop[29:22] = pmask;
    return uop;
  endfunction

  // KERNEL write: first micro-op, further runs, share, cancel
  function automatic bit [31:0] make_kernel(int unsigned start, int unsigned further_runs = 0, bit cancel = 0, bit share = 0);
    bit [31:0] word;
    word = '0;
    word[5:0] = start[5:0];
    word[23:8] = further_runs[15:0];
    word[30] = share;
    word[31] = cancel;
    return word;
  endfunction

  // INGRESS write: descriptors D0 and D1, alternate bit
  function automatic bit [31:0] make_ingress(int unsigned first, int unsigned second = 0, bit alternate = 0);
    bit [31:0] word;
    word = '0;
    word[3:0] = first[3:0];
    word[7:4] = second[3:0];
    word[8] = alternate;
    return word;
  endfunction

  function automatic bit filter_keeps(int unsigned fop, attribute_t value, attribute_t constant);
    case (fop)
      FOP_ALL: return 1;
      FOP_EQUAL: return value == constant;
      FOP_NOT_EQUAL: return value != constant;
      FOP_BELOW: return value < constant;
      FOP_AT_OR_ABOVE: return value >= constant;
      FOP_AT_OR_BELOW: return value <= constant;
      FOP_ABOVE: return value > constant;
      default: return 0;
    endcase
  endfunction

  function automatic int unsigned ceil_div(int unsigned value, int unsigned divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  // Ingress outcome of one batch
  class spu_batch;
    int unsigned descriptor;
    int unsigned beats;
    int unsigned width;
    int unsigned tuples;
    int unsigned first_row;
    int unsigned rows;
    bit overflow;
    bit dropped;
    attribute_t attrs[$];

    function bit shares_rows(spu_batch other);
      return first_row < other.first_row + other.rows && other.first_row < first_row + rows;
    endfunction

    function attribute_t attr(int unsigned tuple, int unsigned index);
      return attrs[tuple * width + index];
    endfunction
  endclass

  // Outcome of one kernel
  class spu_kernel_result;
    bit [63:0] group[4];
    attribute_t output_attrs[$];
    int unsigned kept[$];
    int unsigned reads[$];
    bit whole_row[$];
    bit projected;
    int unsigned project_pass;
    bit kernel_error;
    bit out_overflow;
    int unsigned tuples;
    int unsigned width;
    int unsigned lanes;

    function int unsigned passes();
      return reads.size();
    endfunction

    function int unsigned total_reads();
      int unsigned sum;
      sum = 0;
      foreach (reads[i])
        sum += reads[i];
      return sum;
    endfunction

    // Bank accesses by kernel reads: whole rows read eight banks, the window LANES / 2
    function longint unsigned bank_reads();
      longint unsigned sum;
      sum = 0;
      foreach (reads[i])
        sum += reads[i] * (whole_row[i] ? 8 : ceil_div(lanes, 2));
      return sum;
    endfunction

    function int unsigned attrs_written();
      return output_attrs.size();
    endfunction

    // RESULT kept count: the projecting pass, else the last pass
    function int unsigned kept_reported();
      if (kept.size() == 0)
        return 0;
      if (projected)
        return kept[project_pass];
      return kept[kept.size() - 1];
    endfunction

    // Egress beats of the result
    function void egress_beats(ref egress_beat_t beats[$]);
      int unsigned total;
      int unsigned count;
      egress_beat_t beat;
      beats.delete();
      if (!projected)
        return;
      total = output_attrs.size();
      for (int unsigned b = 0; b < (total == 0 ? 1 : ceil_div(total, 8)); b++) begin
        beat = '0;
        count = total - 8 * b;
        if (count > 8)
          count = 8;
        beat.count = count[3:0];
        beat.last = (8 * (b + 1) >= total);
        for (int unsigned j = 0; j < count; j++)
          beat.data[32 * j +: 32] = output_attrs[8 * b + j];
        beats.push_back(beat);
      end
    endfunction
  endclass

  // Registers and programs of one partition
  class spu_partition_model;
    int unsigned lanes;
    bit [31:0] desc[16];
    attribute_t constant[8];
    bit [63:0] uop[64];
    int unsigned ingress_first;
    int unsigned ingress_second;
    bit ingress_alternate;
    bit ingress_next_second;
    bit [63:0] group_sum[4];

    function new(int unsigned lanes_value = 8);
      lanes = lanes_value;
      clear_core();
      foreach (uop[i])
        uop[i] = '0;
    endfunction

    // Core reset clears everything but the micro-op RAM
    function void clear_core();
      foreach (desc[i])
        desc[i] = '0;
      foreach (constant[i])
        constant[i] = '0;
      write_ingress(0);
    endfunction

    // INGRESS write; the next batch takes D0
    function void write_ingress(bit [31:0] word);
      ingress_first = word[3:0];
      ingress_second = word[7:4];
      ingress_alternate = word[8];
      ingress_next_second = 0;
    endfunction

    function bit [31:0] ingress_readback();
      return make_ingress(ingress_first, ingress_second, ingress_alternate);
    endfunction

    // Descriptor of the next batch, which every batch advances, a dropped one included
    function int unsigned take_ingress_descriptor();
      int unsigned index;
      index = ingress_alternate && ingress_next_second ? ingress_second : ingress_first;
      if (ingress_alternate)
        ingress_next_second = !ingress_next_second;
      return index;
    endfunction

    // Striping of one batch through the ingress descriptor
    function spu_batch ingress(attribute_t beat_attrs[$], int unsigned beats);
      spu_batch batch;
      bit [31:0] selected;
      int unsigned tuples;
      int unsigned width;
      int unsigned needed;
      int unsigned by_beats;
      batch = new();
      batch.descriptor = take_ingress_descriptor();
      selected = desc[batch.descriptor];
      tuples = desc_tuples(selected);
      width = desc_width(selected);
      batch.beats = beats;
      batch.width = width;
      batch.first_row = desc_base(selected);
      batch.rows = desc_rows(selected);
      // A batch through an output-area descriptor or one with A = 0 is dropped whole and never held
      if (!desc_in_input_area(selected) || width == 0) begin
        batch.dropped = 1;
        batch.rows = 0;
        batch.overflow = 1;
        batch.tuples = 0;
        return batch;
      end
      needed = ceil_div(tuples * width, 8);
      batch.overflow = beats > needed;
      by_beats = 8 * beats / width;
      batch.tuples = tuples < by_beats ? tuples : by_beats;
      for (int unsigned k = 0; k < batch.tuples * width; k++)
        batch.attrs.push_back(beat_attrs[k]);
      return batch;
    endfunction

    // Read schedule of one pass
    function bit pass_whole_row(bit [63:0] op, int unsigned width);
      int unsigned used;
      int unsigned fop;
      bit filter_used;
      bit aggregate_used;
      if (op[61])
        return 0;
      if (!(width == 1 || width == 2 || width == 4 || width == 8))
        return 0;
      fop = op[44:42];
      filter_used = !(fop == FOP_ALL || fop == FOP_NONE);
      aggregate_used = op[60];
      used = 0;
      if (filter_used)
        used++;
      if (aggregate_used && !(filter_used && op[38:36] == op[47:45]))
        used++;
      if (used == 0)
        used = 1;
      return used * 16 / width <= lanes;
    endfunction

    // Kernel run over a held batch; only the first run of a KERNEL write clears the group sums
    function spu_kernel_result run_kernel(int unsigned start, spu_batch batch, bit first_run = 1);
      spu_kernel_result result;
      int unsigned address;
      int unsigned width;
      int unsigned tuples;
      bit [63:0] op;
      bit [31:0] out_desc;
      int unsigned out_limit;
      int unsigned kept;
      attribute_t value;
      attribute_t masked;
      bit refused;
      result = new();
      result.lanes = lanes;
      width = batch.width;
      tuples = batch.tuples;
      result.tuples = tuples;
      result.width = width;
      if (first_run)
        foreach (group_sum[g])
          group_sum[g] = '0;
      foreach (result.group[g])
        result.group[g] = group_sum[g];
      address = start % 64;
      for (int step = 0; step < 64; step++) begin
        op = uop[address];

        // Check the micro-op before its pass
        refused = 0;
        if (op[44:42] != FOP_ALL && op[44:42] != FOP_NONE && op[47:45] >= width)
          refused = 1;
        if (op[60] && op[38:36] >= width)
          refused = 1;
        if (op[61] && desc_in_input_area(desc[op[51:48]]))
          refused = 1;
        if (op[61] && result.projected)
          refused = 1;
        if (refused) begin
          result.kernel_error = 1;
          break;
        end

        // Run one pass
        if (op[61]) begin
          result.projected = 1;
          result.project_pass = result.reads.size();
          out_desc = desc[op[51:48]];
          out_limit = desc_tuples(out_desc) * desc_width(out_desc);
        end
        kept = 0;
        for (int unsigned t = 0; t < tuples; t++) begin
          if (!filter_keeps(op[44:42], batch.attr(t, op[47:45]), constant[op[41:39]]))
            continue;
          kept++;
          if (op[60]) begin
            if (op[59])
              value = 1;
            else begin
              masked = batch.attr(t, op[38:36]) & constant[op[35:33]];
              value = masked + constant[op[32:30]];
            end
            result.group[op[57:56]] += {32'd0, value};
          end
          if (op[61]) begin
            for (int unsigned a = 0; a < width; a++) begin
              if (!op[22 + a])
                continue;
              if (result.output_attrs.size() < out_limit)
                result.output_attrs.push_back(batch.attr(t, a));
              else
                result.out_overflow = 1;
            end
          end
        end
        result.kept.push_back(kept);
        result.whole_row.push_back(pass_whole_row(op, width));
        result.reads.push_back(pass_whole_row(op, width) ? ceil_div(tuples * width, 16) : ceil_div(tuples * width, lanes));
        if (op[63])
          break;
        address = (address + 1) % 64;
      end
      foreach (group_sum[g])
        group_sum[g] = result.group[g];
      return result;
    endfunction
  endclass

endpackage
