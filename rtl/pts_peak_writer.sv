// ============================================================================
// pts_peak_writer.sv  Peak FIFO and peak-list macro writes
// ============================================================================

module pts_peak_writer #(
  parameter int PEAK_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   peak_valid,
  input  logic [91:0]  peak_entry,
  input  logic         segment_begin,
  input  logic         segment_end,
  input  logic         pixel_abort,
  input  logic         event_half,
  input  logic [1:0]   event_segment,
  output logic [1:0]   list_write_enable,
  output logic [7:0]   list_write_address,
  output logic [63:0]  list_write_data,
  output logic         const_write_enable,
  output logic [5:0]   const_write_index,
  output logic [45:0]  const_write_entry,
  output logic         list_done,
  output logic         list_done_half,
  output logic [1:0]   list_done_segment,
  output logic [5:0]   list_done_count,
  output logic         list_done_overflow,
  output logic         pixel_abort_done,
  output logic         pixel_abort_done_half
);

  localparam int EVENT_DEPTH = 4;

  logic [45:0] first_entry;
  logic [45:0] second_entry;

  assign first_entry  = peak_entry[45:0];
  assign second_entry = peak_entry[91:46];

  // ==========================================================================
  // Arrival: list counts and overflow
  // ==========================================================================

  logic       open;
  logic       open_half;
  logic [1:0] open_segment;
  logic [5:0] arrival_count;
  logic       arrival_overflow;
  logic       list_room_first;
  logic       list_room_second;

  logic [5:0] count_base;
  logic       overflow_base;
  logic       keep_first;
  logic       keep_second;
  logic [5:0] count_next;
  logic       overflow_next;

  // The list limits are compared one cycle ahead, so a kept peak is decided
  // by two gates after the CFAR registers.
  assign count_base    = segment_begin ? 6'd0 : arrival_count;
  assign overflow_base = segment_begin ? 1'b0 : arrival_overflow;
  assign keep_first    = peak_valid[0] & (segment_begin | list_room_first);
  assign keep_second   = peak_valid[1] & (segment_begin | list_room_second);
  assign count_next    = count_base + {5'd0, keep_first} + {5'd0, keep_second};
  assign overflow_next = overflow_base
                       | (peak_valid[0] & ~keep_first)
                       | (peak_valid[1] & ~keep_second);

  always_ff @(posedge clk) begin
    if (rst) begin
      open             <= 1'b0;
      open_half        <= 1'b0;
      open_segment     <= 2'd0;
      arrival_count    <= 6'd0;
      arrival_overflow <= 1'b0;
      list_room_first  <= 1'b1;
      list_room_second <= 1'b1;
    end else begin
      arrival_count    <= count_next;
      arrival_overflow <= overflow_next;
      list_room_first  <= count_next < 6'(PEAK_DEPTH);
      list_room_second <= count_next < 6'(PEAK_DEPTH - 1);
      if (segment_begin) begin
        open         <= 1'b1;
        open_half    <= event_half;
        open_segment <= event_segment;
      end else if (segment_end) begin
        open <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Event queue
  // ==========================================================================

  // One entry per finished list or aborted pixel, in arrival order. The
  // list that is still arriving is described by the open registers.
  logic       event_entry_abort [EVENT_DEPTH];
  logic       event_entry_half [EVENT_DEPTH];
  logic [1:0] event_entry_segment [EVENT_DEPTH];
  logic [5:0] event_entry_count [EVENT_DEPTH];
  logic       event_entry_overflow [EVENT_DEPTH];
  logic [1:0] event_write_pointer;
  logic [1:0] event_read_pointer;
  logic [2:0] event_count;
  logic       event_push;
  logic       retire;

  assign event_push = segment_end | pixel_abort;

  always_ff @(posedge clk) begin
    if (event_push) begin
      event_entry_abort[event_write_pointer]    <= pixel_abort;
      event_entry_half[event_write_pointer]     <= event_half;
      event_entry_segment[event_write_pointer]  <= event_segment;
      event_entry_count[event_write_pointer]    <= count_next;
      event_entry_overflow[event_write_pointer] <= overflow_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_write_pointer <= 2'd0;
      event_read_pointer  <= 2'd0;
      event_count         <= 3'd0;
    end else begin
      if (event_push) begin
        event_write_pointer <= event_write_pointer + 2'd1;
      end
      if (retire) begin
        event_read_pointer <= event_read_pointer + 2'd1;
      end
      event_count <= event_count_next;
    end
  end

  // ==========================================================================
  // Write selection
  // ==========================================================================

  logic       head_queued;
  logic       head_abort;
  logic       head_half;
  logic [1:0] head_segment;
  logic [5:0] head_count;
  logic       head_overflow;
  logic [5:0] write_index;
  logic [5:0] stored;
  logic [5:0] stored_next;
  logic       write_open;
  logic       head_stall;
  logic       pop_stored;
  logic       bypass;
  logic       write_any;
  logic       write_half;
  logic [1:0] write_segment;

  assign head_queued   = (event_count != 3'd0);
  assign head_abort    = event_entry_abort[event_read_pointer];
  assign head_half     = event_entry_half[event_read_pointer];
  assign head_segment  = event_entry_segment[event_read_pointer];
  assign head_count    = event_entry_count[event_read_pointer];
  assign head_overflow = event_entry_overflow[event_read_pointer];

  assign write_open = open | segment_begin;

  // Finished lists are written out of the FIFO first. Only the open list may
  // pass an arriving peak straight to the write register. Without that
  // bypass, a list ending with PEAK_DEPTH peaks in its last PEAK_DEPTH/2 beats
  // followed by one starting the same way would need one entry more. Stored
  // peaks with no finished list queued belong to the open list, so the pop
  // does not wait for segment_begin.
  always_comb begin
    bypass     = 1'b0;
    retire     = 1'b0;
    if (head_queued) begin
      if (head_stall) begin
        retire = 1'b1;
      end else begin
        retire = (write_index + 6'd1 == head_count);
      end
    end else if ((stored == 6'd0) & write_open) begin
      bypass = keep_first;
    end
  end

  assign write_any     = pop_stored | bypass;
  assign write_half    = head_queued ? head_half : (segment_begin ? event_half : open_half);
  assign write_segment = head_queued ? head_segment : (segment_begin ? event_segment : open_segment);

  logic [5:0] write_index_next;

  always_comb begin
    if (retire) begin
      write_index_next = 6'd0;
    end else if (write_any) begin
      write_index_next = write_index + 6'd1;
    end else begin
      write_index_next = write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 6'd0;
    end else begin
      write_index <= write_index_next;
    end
  end

  // A head that is an abort, or whose list is already written, retires
  // without a write. This and the pop are decided a cycle early, so the FIFO
  // write enables are a few gates from registers.
  logic [2:0] event_count_next;
  logic [1:0] head_pointer_next;
  logic       head_stall_next;

  assign event_count_next  = event_count + {2'd0, event_push} - {2'd0, retire};
  assign head_pointer_next = event_read_pointer + {1'b0, retire};

  always_comb begin
    if (event_count_next == 3'd0) begin
      head_stall_next = 1'b0;
    end else if (event_count == {2'd0, retire}) begin
      head_stall_next = pixel_abort | (write_index_next == count_next);
    end else begin
      head_stall_next = event_entry_abort[head_pointer_next]
                      | (write_index_next == event_entry_count[head_pointer_next]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_stall <= 1'b0;
      pop_stored <= 1'b0;
    end else begin
      head_stall <= head_stall_next;
      pop_stored <= (event_count_next != 3'd0) ? ~head_stall_next : (stored_next != 6'd0);
    end
  end

  // ==========================================================================
  // Peak FIFO
  // ==========================================================================

  logic [45:0]           fifo [PEAK_DEPTH];
  logic [PEAK_DEPTH-1:0] first_slot;
  logic [PEAK_DEPTH-1:0] second_slot;
  logic [5:0]            fifo_read_pointer;
  logic [1:0]            store_count;
  logic [45:0]           fifo_head;
  logic                  first_room;
  logic                  second_room;

  // Every kept peak is written, also one that bypasses the FIFO, and a
  // bypass then advances the read pointer past it.
  assign store_count = {1'b0, keep_first} + {1'b0, keep_second} - {1'b0, bypass};

  // one-hot write pointer
  assign second_slot = {first_slot[PEAK_DEPTH-2:0], first_slot[PEAK_DEPTH-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      first_slot <= PEAK_DEPTH'(1);
    end else if (keep_first & keep_second) begin
      first_slot <= {second_slot[PEAK_DEPTH-2:0], second_slot[PEAK_DEPTH-1]};
    end else if (keep_first) begin
      first_slot <= second_slot;
    end
  end

  // The two slots at the write pointer are loaded in every cycle in which
  // they hold no live entry, whether a peak arrives or not. The enables then
  // come from registers and the arrival drives only the data. A live slot
  // takes a new peak only in the cycle in which the write port reads it.
  logic       stored_full;
  logic       stored_last;

  assign stored_next = stored + {4'd0, store_count} - {5'd0, pop_stored};
  assign first_room  = ~stored_full | pop_stored;
  assign second_room = (~stored_full & ~stored_last) | (stored_last & pop_stored);

  always_ff @(posedge clk) begin
    for (int j = 0; j < PEAK_DEPTH; j++) begin
      if ((first_slot[j] & first_room) | (second_slot[j] & second_room)) begin
        fifo[j] <= first_slot[j] ? first_entry : second_entry;
      end
    end
  end

  always_comb begin
    fifo_head = 46'd0;
    for (int j = 0; j < PEAK_DEPTH; j++) begin
      if (fifo_read_pointer == 6'(j)) begin
        fifo_head = fifo[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_read_pointer <= 6'd0;
      stored            <= 6'd0;
      stored_full       <= 1'b0;
      stored_last       <= 1'b0;
    end else begin
      if (pop_stored | bypass) begin
        if (fifo_read_pointer == 6'(PEAK_DEPTH - 1)) begin
          fifo_read_pointer <= 6'd0;
        end else begin
          fifo_read_pointer <= fifo_read_pointer + 6'd1;
        end
      end
      stored      <= stored_next;
      stored_full <= stored_next == 6'(PEAK_DEPTH);
      stored_last <= stored_next == 6'(PEAK_DEPTH - 1);
    end
  end

  // ==========================================================================
  // Write port
  // ==========================================================================

  logic [45:0] write_entry;
  logic        write_constant;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_write_enable <= 2'd0;
      write_constant    <= 1'b0;
    end else begin
      list_write_enable[0] <= write_any & ~write_half;
      list_write_enable[1] <= write_any & write_half;
      write_constant       <= write_any & (write_segment == 2'd2);
    end
  end

  // The address and entry registers also load in a cycle that writes nothing
  // when a peak arrives, which keeps the list decision off their 54 enables.
  // They are only read with a write enable.
  always_ff @(posedge clk) begin
    if (pop_stored | peak_valid[0]) begin
      list_write_address <= {write_segment, write_index};
      write_entry        <= pop_stored ? fifo_head : first_entry;
    end
  end

  assign list_write_data    = {18'd0, write_entry};
  assign const_write_enable = write_constant;
  assign const_write_index  = list_write_address[5:0];
  assign const_write_entry  = write_entry;

  // ==========================================================================
  // List and abort events
  // ==========================================================================

  // Two stages, so that an event leaves one cycle after its list's last
  // write_enable.
  logic       retire_done;
  logic       retire_abort;
  logic       retire_half;
  logic [1:0] retire_segment;
  logic [5:0] retire_count;
  logic       retire_overflow;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_done      <= 1'b0;
      retire_abort     <= 1'b0;
      list_done        <= 1'b0;
      pixel_abort_done <= 1'b0;
    end else begin
      retire_done      <= retire & ~head_abort;
      retire_abort     <= retire & head_abort;
      list_done        <= retire_done;
      pixel_abort_done <= retire_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retire_half     <= head_half;
      retire_segment  <= head_segment;
      retire_count    <= head_count;
      retire_overflow <= head_overflow;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_done | retire_abort) begin
      list_done_half        <= retire_half;
      list_done_segment     <= retire_segment;
      list_done_count       <= retire_count;
      list_done_overflow    <= retire_overflow;
      pixel_abort_done_half <= retire_half;
    end
  end

  // ==========================================================================
  // Interface checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (~rst) begin
      assert (~(keep_first & ~first_room) & ~(keep_second & ~second_room));
      assert (~head_queued | (head_stall == (head_abort | (write_index == head_count))));
      assert (~(pop_stored & (stored == 6'd0)));
      assert (pop_stored == (head_queued ? ~head_stall : (stored != 6'd0)));
      assert (head_queued | write_open | (stored == 6'd0));
      assert (~(event_push & ~retire & (event_count == 3'(EVENT_DEPTH))));
      assert ((peak_valid == 2'd0) | write_open);
    end
  end

endmodule
