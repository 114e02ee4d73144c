// ============================================================================
// pts_peak_list_tb.sv  Peak-list writes of the bench against the model
// ============================================================================
`timescale 1ns/1ps

module pts_peak_list_tb;

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int LIST_DEPTH   = 1 << 16;
  localparam int SECTION_MAX  = 256;
  localparam int ERROR_LIMIT  = 4;

  pts_tb bench ();

  // ==========================================================================
  // Expected writes
  // ==========================================================================
  // Entry {reset[76], half[72], address[71:64], word[63:0]}, as written by
  // model/gen_cases.py. A reset entry opens the next section.
  logic [79:0] list_entries [0:LIST_DEPTH-1];
  int          list_count     = -1;
  int          section_start  [0:SECTION_MAX-1];
  int          section_total  = 0;
  string       list_file;

  initial begin
    string list_name;

    for (int i = 0; i < LIST_DEPTH; i++) list_entries[i] = '0;
    list_name = "";
    if (!$value$plusargs("case=%s", list_name)) void'($value$plusargs("test=%s", list_name));
    if (list_name == "") list_name = "workload";
    void'($value$plusargs("lists=%s", list_name));
    list_file = {"tests/cases/", list_name, ".lists.hex"};
    $readmemh(list_file, list_entries);
    list_count = int'(list_entries[0]);

    section_start[0] = 1;
    section_total = 1;
    for (int i = 1; i <= list_count && i < LIST_DEPTH; i++) begin
      if (list_entries[i][76] && section_total < SECTION_MAX) begin
        section_start[section_total] = i + 1;
        section_total++;
      end
    end
    $display("LISTS RUN file=%s entries=%0d sections=%0d", list_file, list_count, section_total);
  end

  // ==========================================================================
  // Write ports of both peak-list buffers
  // ==========================================================================
  int    list_index      = 1;
  int    list_section    = 0;
  int    writes_checked  = 0;
  int    snr_nonzero     = 0;
  int    error_count     = 0;
  string first_error     = "";

  function automatic int section_end(int section);
    return section + 1 < section_total ? section_start[section + 1] - 1 : list_count + 1;
  endfunction

  task automatic list_error(string text);
    error_count++;
    if (error_count == 1) first_error = text;
    if (error_count <= ERROR_LIMIT) $display("LISTS ERROR cycle %0d: %s", bench.cycle, text);
  endtask

  function automatic string describe_write(logic [79:0] entry);
    return $sformatf("half %0d word %0d position %0d amplitude %0d snr %0d (0x%016h)",
                     entry[72], entry[71:64], entry[13:0], entry[29:14], entry[45:30], entry[63:0]);
  endfunction

  // Sampled at the falling edge, where the writer's registered port is
  // settled for the rising edge that the buffer takes it on.
  always @(negedge bench.core_clk) begin
    logic        write_a;
    logic        write_b;
    logic [79:0] seen;
    logic [79:0] expected;

    write_a = bench.dut.u_peak_list_a.write_enable;
    write_b = bench.dut.u_peak_list_b.write_enable;

    // section of the bench
    // The bench moves to its next reset section when a reset ends, and no
    // unit writes while it is in reset, so every write falls in one section.
    if (bench.section_number != list_section) begin
      list_section = bench.section_number;
      list_index = list_section < section_total ? section_start[list_section] : list_count + 1;
    end

    if (list_count >= 0 && (write_a || write_b)) begin
      if (write_a && write_b) begin
        list_error("both peak-list buffers written in one cycle");
      end else begin
        seen = {3'b000, 1'b0, 3'b000, write_b,
                write_b ? bench.dut.u_peak_list_b.write_address : bench.dut.u_peak_list_a.write_address,
                write_b ? bench.dut.u_peak_list_b.write_data    : bench.dut.u_peak_list_a.write_data};
        if (list_index >= section_end(list_section)) begin
          list_error($sformatf("%s: write after the last expected entry of section %0d: %s",
                               list_file, list_section, describe_write(seen)));
        end else begin
          expected = list_entries[list_index];
          if (seen[72:0] != expected[72:0])
            list_error($sformatf("%s entry %0d (section %0d): expected %s, seen %s", list_file, list_index,
                                 list_section, describe_write(expected), describe_write(seen)));
          if (seen[45:30] != 16'd0) snr_nonzero++;
          writes_checked++;
          list_index++;
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // A section that a reset ends may stop early, because the reset discards
  // the peaks in flight. The last section must be written in full.
  final begin
    string verdict;

    verdict = "";
    if (list_count <= 0 || list_count >= LIST_DEPTH)
      verdict = $sformatf("%s has an unusable entry count %0d", list_file, list_count);
    else if (error_count > 0)
      verdict = first_error;
    else if (list_section != section_total - 1)
      verdict = $sformatf("bench ended in section %0d of %0d", list_section, section_total);
    else if (list_index != list_count + 1)
      verdict = $sformatf("%0d of the last section's writes were not seen, the next is entry %0d: %s",
                          list_count + 1 - list_index, list_index, describe_write(list_entries[list_index]));
    else if (writes_checked == 0)
      verdict = "no peak-list write was checked";

    $display("LISTS SUMMARY writes=%0d snr_nonzero=%0d sections=%0d errors=%0d",
             writes_checked, snr_nonzero, section_total, error_count);
    if (verdict == "") $display("LISTS PASS");
    else $display("LISTS FAIL %s", verdict);
  end

endmodule
