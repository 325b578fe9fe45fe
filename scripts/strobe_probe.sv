// =============================================================================
// strobe_probe.sv
// Set bookkeeping at every block strobe, busy or idle
// =============================================================================

module strobe_probe #(
  parameter int USERS = 2
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   pass_busy,
  input logic                   ctl_strobe,
  input logic [11:0]            ctl_block,
  input logic                   commit_pending,
  input logic                   copy_busy,
  input logic [3:0][63:0]       set_word,
  input logic [USERS-1:0]       mark_acc,
  input logic [1:0]             slot_new,
  input logic [1:0]             slot_old,
  input logic [1:0]             slot_pend,
  input logic                   valid_new,
  input logic [USERS-1:0]       mark_new,
  input logic [11:0]            tag_new
);

  // Expected bookkeeping after a strobe, checked at the next edge
  bit               check;
  logic [11:0]      want_tag;
  logic [1:0]       want_old;
  logic [1:0]       want_new;
  logic             want_valid;
  logic [USERS-1:0] want_mark;

  // Strobes since the last core reset
  int               index;
  bit               commit_seen [0:2];
  bit               changed_seen[0:2];
  bit               idle_seen   [0:2];
  logic [255:0]     last_set;
  bit               last_known;

  int               strobes;
  int               idle_strobes;
  int               idle_commits;
  int               mismatches;
  int               sequences;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check      <= 1'b0;
      index      = 0;
      last_known = 1'b0;
    end else begin
      if (check) begin
        check <= 1'b0;
        if (tag_new !== want_tag || slot_old !== want_old || slot_new !== want_new
            || valid_new !== want_valid || mark_new !== want_mark) begin
          mismatches++;
          $display("PROBE strobe %m mismatch at %0t: tag %0d/%0d slot_old %0d/%0d slot_new %0d/%0d valid %0b/%0b marks %b/%b",
                   $time, tag_new, want_tag, slot_old, want_old, slot_new, want_new,
                   valid_new, want_valid, mark_new, want_mark);
        end
      end

      if (ctl_strobe === 1'b1) begin
        check      <= 1'b1;
        want_tag   <= ctl_block;
        want_old   <= slot_new;
        want_new   <= commit_pending ? slot_pend : slot_new;
        want_valid <= commit_pending ? 1'b1 : valid_new;
        want_mark  <= commit_pending ? mark_acc : '0;

        strobes++;
        if (pass_busy !== 1'b1) begin
          idle_strobes++;
          if (commit_pending) idle_commits++;
        end

        if (index < 3) begin
          commit_seen[index]  = commit_pending;
          changed_seen[index] = commit_pending && last_known && (set_word !== last_set);
          idle_seen[index]    = (pass_busy !== 1'b1);
          $display("PROBE strobe %m after_reset %0d block %0d idle %0b commit %0b changed %0b copy_busy %0b",
                   index, ctl_block, idle_seen[index], commit_seen[index], changed_seen[index], copy_busy);
          if (index == 2 && commit_seen[0] && !commit_seen[1] && commit_seen[2] && changed_seen[2]) begin
            sequences++;
          end
        end
        if (commit_pending) begin
          last_set   = set_word;
          last_known = 1'b1;
        end
        index++;
      end
    end
  end

  final begin
    $display("PROBE strobe %m strobes %0d idle %0d idle_commits %0d mismatches %0d sequence %0d",
             strobes, idle_strobes, idle_commits, mismatches, sequences);
  end

endmodule

bind eng_cfg strobe_probe #(.USERS(USERS)) u_strobe_probe (
  .clk           (clk),
  .rst_n         (rst_n),
  .pass_busy     (pass_busy),
  .ctl_strobe    (ctl_strobe),
  .ctl_block     (ctl_block),
  .commit_pending(commit_pending),
  .copy_busy     (copy_busy),
  .set_word      (set_word),
  .mark_acc      (mark_acc),
  .slot_new      (slot_new),
  .slot_old      (slot_old),
  .slot_pend     (slot_pend),
  .valid_new     (valid_new),
  .mark_new      (mark_new),
  .tag_new       (tag_new)
);
