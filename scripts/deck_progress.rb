# Progress lines for the kit's extra rule deck, loaded before it with klayout -rm.
# The deck prints one "Rule X: N error(s)" line per rule, which KLayout holds in
# its output buffer until the end of a run; a run that is stopped then leaves no
# trace of how far it came. This module flushes every line as it is written and
# adds the wall-clock time at which each rule's result was written, so that the
# run log shows the time spent in each rule. It changes no rule and no result:
# the deck calls the kit's own output step, which this module only times.
$stdout.sync = true
STDOUT.sync = true
class DRC::DRCLayer
  alias_method :progress_kit_output, :output
  # the deck keeps its own wrapper of output and calls this name for the real step
  def original_output(*args)
    progress_kit_output(*args)
    $stdout.puts(format('%s rule %s written', Time.now.strftime('%Y-%m-%d %H:%M:%S'), args[0]))
  end
end
