// FIRST RESET
// The comparison starts only when the first reset ends, and the units are in reset until then.
if (!checking) assert (!unit_rst_n);

// REGISTERS WITH A RESET
if (checking) assert (golden.busy == mutant.busy);
if (checking) assert (golden.event_slot == mutant.event_slot);
if (checking) assert (golden.event_start == mutant.event_start);
if (checking) assert (golden.event_strip == mutant.event_strip);
if (checking) assert (golden.event_quality == mutant.event_quality);
if (checking) assert (golden.event_bx == mutant.event_bx);
if (checking) assert (golden.strip_inside == mutant.strip_inside);
if (checking) assert (golden.read_index == mutant.read_index);
if (checking) assert (golden.eb_re == mutant.eb_re);
if (checking) assert (golden.eb_raddr == mutant.eb_raddr);
if (checking) assert (golden.read_wait == mutant.read_wait);
if (checking) assert (golden.read_push == mutant.read_push);
if (checking) assert (golden.read_count == mutant.read_count);
if (checking) assert (golden.group_index == mutant.group_index);
if (checking) assert (golden.group_offset == mutant.group_offset);
if (checking) assert (golden.ped_layer == mutant.ped_layer);
if (checking) assert (golden.subtract_valid == mutant.subtract_valid);
if (checking) assert (golden.group_count == mutant.group_count);
if (checking) assert (golden.header_pending == mutant.header_pending);
if (checking) assert (golden.word_index == mutant.word_index);
if (checking) assert (golden.word_offset == mutant.word_offset);
if (checking) assert (golden.crc == mutant.crc);
if (checking) assert (golden.crc_pending == mutant.crc_pending);
if (checking) assert (golden.fifo_last == mutant.fifo_last);
if (checking) assert (golden.fifo_write == mutant.fifo_write);
if (checking) assert (golden.fifo_read == mutant.fifo_read);
if (checking) assert (golden.fifo_count == mutant.fifo_count);
if (checking) assert (golden.ro_valid == mutant.ro_valid);
if (checking) assert (golden.ro_data == mutant.ro_data);
if (checking) assert (golden.ro_last == mutant.ro_last);
if (checking) assert (golden.ro_slot == mutant.ro_slot);
if (checking) assert (golden.rq_done == mutant.rq_done);
if (checking) assert (golden.rq_done_slot == mutant.rq_done_slot);

// QUEUED DATA
if (checking && golden.read_count > 3'd0) assert (golden.read_queue[0] == mutant.read_queue[0]);
if (checking && golden.read_count > 3'd1) assert (golden.read_queue[1] == mutant.read_queue[1]);
if (checking && golden.read_count > 3'd2) assert (golden.read_queue[2] == mutant.read_queue[2]);
if (checking && golden.read_count > 3'd3) assert (golden.read_queue[3] == mutant.read_queue[3]);
if (checking && golden.group_count > 3'd0) assert (golden.group_queue[0] == mutant.group_queue[0]);
if (checking && golden.group_count > 3'd1) assert (golden.group_queue[1] == mutant.group_queue[1]);
if (checking && golden.group_count > 3'd2) assert (golden.group_queue[2] == mutant.group_queue[2]);
if (checking && golden.group_count > 3'd3) assert (golden.group_queue[3] == mutant.group_queue[3]);
if (checking && 2'(2'd0 - golden.fifo_read) < golden.fifo_count) assert (golden.fifo_data[0] == mutant.fifo_data[0] && golden.fifo_slot[0] == mutant.fifo_slot[0]);
if (checking && 2'(2'd1 - golden.fifo_read) < golden.fifo_count) assert (golden.fifo_data[1] == mutant.fifo_data[1] && golden.fifo_slot[1] == mutant.fifo_slot[1]);
if (checking && 2'(2'd2 - golden.fifo_read) < golden.fifo_count) assert (golden.fifo_data[2] == mutant.fifo_data[2] && golden.fifo_slot[2] == mutant.fifo_slot[2]);
if (checking && 2'(2'd3 - golden.fifo_read) < golden.fifo_count) assert (golden.fifo_data[3] == mutant.fifo_data[3] && golden.fifo_slot[3] == mutant.fifo_slot[3]);
if (checking && golden.crc_pending) assert (golden.crc_data == mutant.crc_data);

// PIPELINE OF THE MUTANT'S REGISTER
// The register without a reset may differ from the cycle in which a reset is asserted to the next edge.
if (checking && unit_rst_n) assert (golden.extract_valid == mutant.extract_valid);
if (checking && unit_rst_n && golden.extract_valid) assert (golden.extract_data == mutant.extract_data);
if (checking && golden.subtract_valid) assert (golden.subtract_data == mutant.subtract_data && golden.pedestal_data == mutant.pedestal_data);

// REACHABLE OFFSETS AND COUNTS
// A word or group is then taken only from queue entries that hold data.
if (checking) assert (golden.word_offset[1:0] == 2'd0 && golden.word_offset <= 6'd56);
if (checking) assert (golden.group_offset[1:0] == 2'd0);
if (checking) assert (4'(golden.read_count) + 4'(golden.eb_re) + 4'(golden.read_wait) + 4'(golden.read_push) <= 4'd4);
if (checking) assert (4'(golden.group_count) + 4'(golden.extract_valid) + 4'(golden.subtract_valid) <= 4'd4);
if (checking) assert (golden.fifo_count <= 3'd4);
if (checking) assert (2'(golden.fifo_read + 2'(golden.fifo_count)) == golden.fifo_write);
