# lane_sequencer.sv:356, bit 1 of bank 3's arriving_index stuck at 0. A bank
# takes at most two reads a group (READS is 2 with two lanes), so a read that
# arrives after a reset has index 0 or 1 and the bit is already 0. Only the
# reset cycle at power-up, from any state, can see an index of 2 or 3 with
# arriving_valid high; the mutant then writes one stray word into a bank 3
# entry of prefetched, which no group reads before it is written again.
SOURCE = "rtl/lane_sequencer.sv"
MODULE = "lane_sequencer"

# The bit is stuck at the register's output, where the entry is chosen.
MUTATION = [(
    "        if (arriving_valid && arriving_index == 2'(read)) begin\n",
    "        if (arriving_valid && (bank == 3 ? {1'b0, arriving_index[0]} : arriving_index) == 2'(read)) begin\n",
)]

# Bit 0 stuck at 0 instead: the second read of bank 3 lands in the first entry.
FAULT = [("{1'b0, arriving_index[0]}", "{arriving_index[1], 1'b0}")]

MINIMUM = 1
DEPTH = 2
SOLVER = "yices"
TIMEOUT = 480

BANKS = range(4)
IDLE, WAIT_BUFFER, RUN, FLUSH, HANDOFF = (f"3'd{code}" for code in range(5))


def bank(index, register):
    return f"O{{g_bank[{index}].{register}}}"


def reads(size, base):
    # Reads of bank 3 for a group, as g_bank works them out at the setup
    return f"3'(({{2'b0, {size}, 1'b0}} + 5'd7 - {{3'b0, 2'd3 - {base}}}) >> 2)"


IDLE_BANKS = " && ".join(f"{bank(index, 'pending')} == 2'd0" for index in BANKS)
QUIET = "(!O{fetch_valid} && !O{fetch_setup} && !O{job_valid} && !O{pick_valid} && !O{feed_valid})"
WRITES = "{1'b0, M{g_bank[3].arriving_index}[0]}"

EXTRA = [
    "  // Bank 3 entries that may hold a word that only the mutant wrote, in prefetched and in window",
    "  reg [1:0] suspect;",
    "  reg [1:0] window_suspect;",
    "  initial suspect = 2'b00;",
    "  initial window_suspect = 2'b00;",
    "  integer read;",
    "  always @(posedge clk) begin",
    "    if (O{pick_valid} && O{pick_step} == 5'd0) window_suspect <= suspect;",
    "    for (read = 0; read < 2; read = read + 1) begin",
    f"      if (M{{g_bank[3].arriving_valid}} && {WRITES} == read"
    " && !(O{g_bank[3].arriving_valid} && O{g_bank[3].arriving_index} == read)) suspect[read] <= 1'b1;",
    "      else if (O{g_bank[3].arriving_valid} && O{g_bank[3].arriving_index} == read) suspect[read] <= 1'b0;",
    "    end",
    "  end",
    f"  wire [2:0] fetch_reads = {reads('O{fetch_size}', 'O{fetch_base}')};",
    f"  wire [2:0] job_reads = {reads('O{job_size}', 'O{job_base}')};",
    f"  wire [2:0] pick_reads = {reads('O{pick_size}', 'O{pick_base}')};",
    "  wire [2:0] arrived = fetch_reads - {1'b0, O{g_bank[3].pending}};",
    "  wire [1:0] pick_suspect = O{pick_step} == 5'd0 ? suspect : window_suspect;",
]

ASSUME = []

INVARIANTS = [
    # bank bookkeeping of the original
    *[f"{{1'b0, {bank(index, 'pending')}}} == {{1'b0, {bank(index, 'remaining')}}}"
      f" + {{2'b0, {bank(index, 'granted_valid')}}} + {{2'b0, {bank(index, 'arriving_valid')}}}" for index in BANKS],
    f"O{{fetch_valid}} || ({IDLE_BANKS})",
    f"!O{{fetch_setup}} || (O{{fetch_valid}} && {IDLE_BANKS})",
    f"!(O{{state}} == {IDLE} || O{{state}} == {WAIT_BUFFER} || O{{state}} == {FLUSH} || O{{state}} == {HANDOFF})"
    f" || {QUIET}",
    "O{state} <= 3'd4",
    "!O{fetch_valid} || O{fetch_size} <= 2'd2",
    f"!O{{fetch_valid}} || O{{fetch_setup}} || {{1'b0, {bank(3, 'pending')}}} <= fetch_reads",
    f"!O{{fetch_valid}} || O{{fetch_setup}} || {bank(3, 'index')} == 2'(fetch_reads) - {bank(3, 'remaining')}",
    f"!{bank(3, 'granted_valid')} || {bank(3, 'granted_index')} == {bank(3, 'index')} - 2'd1",
    f"!{bank(3, 'arriving_valid')} || {bank(3, 'arriving_index')} == {bank(3, 'index')} - 2'd1"
    f" - {{1'b0, {bank(3, 'granted_valid')}}}",
    # an arriving read has index 0 or 1
    f"!{bank(3, 'arriving_valid')} || !{bank(3, 'arriving_index')}[1]",
    # job and pick of one group
    "!O{job_valid} || O{job_step} <= 5'd23",
    "!O{pick_valid} || O{pick_step} <= 5'd23",
    "!(O{job_valid} && O{job_step} != 5'd0) || (O{pick_valid} && O{pick_step} == O{job_step} - 5'd1"
    " && O{pick_size} == O{job_size} && O{pick_base} == O{job_base})",
    *[f"!O{{pick_valid}} || (O{{pick_taps}}[{3 * tap + 2}:{3 * tap}] != 3'd4"
      f" && O{{pick_taps}}[{3 * tap + 2}:{3 * tap}] != 3'd5)" for tap in range(4)],
    # suspect entries lie beyond the reads of the group that uses the window
    *[f"!(O{{fetch_valid}} && !O{{fetch_setup}} && suspect[{read}]) || 3'd{read} >= arrived" for read in range(2)],
    *[f"!(O{{job_valid}} && O{{job_step}} == 5'd0 && suspect[{read}]) || 3'd{read} >= job_reads" for read in range(2)],
    *[f"!(O{{pick_valid}} && pick_suspect[{read}]) || 3'd{read} >= pick_reads" for read in range(2)],
    *[f"!(O{{feed_valid}} && {lane} < O{{feed_size}} && window_suspect[{read}])"
      f" || !O{{g_lane[{lane}].g_tap[{tap}].feed_select}}[{4 * read + 3}]"
      for lane in range(2) for tap in range(4) for read in range(2)],
]


def entries(register, flag):
    # Entry 4 * read + bank; only the bank 3 entries may differ, and only while suspect
    conditions = []
    for entry in range(8):
        part = f"[{128 * entry + 127}:{128 * entry}]"
        same = f"M{{{register}}}{part} == O{{{register}}}{part}"
        conditions.append(f"{same} || {flag}[{entry // 4}]" if entry % 4 == 3 else same)
    return conditions


DIFFER = {
    "prefetched[0]": entries("prefetched[0]", "suspect"),
    "window[0]": entries("window[0]", "window_suspect"),
    "lane_pilots": [f"M{{lane_pilots}}[{256 * lane + 255}:{256 * lane}] == O{{lane_pilots}}[{256 * lane + 255}:{256 * lane}]"
                    f" || !O{{lane_valid}}[{lane}]" for lane in range(2)],
}

# A lane's pilots are read only while the lane is valid.
OUTPUTS = {
    "lane_pilots": [f"!P{{lane_valid}}[{lane}] || Q{{lane_pilots}}[{256 * lane + 255}:{256 * lane}]"
                    f" == P{{lane_pilots}}[{256 * lane + 255}:{256 * lane}]" for lane in range(2)],
}
