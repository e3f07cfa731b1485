# ============================================================================
# fmb_site.sdc : site constraints with one output left without a budget
# ============================================================================

# The site's constraints with busy taken out of the outputs that get a delay
set channel [open constraints/fmb_site.sdc]
set text    [read $channel]
close $channel
set edited  [string map {{dump_valid busy bist_done} {dump_valid bist_done}} $text]
if {$edited eq $text} {
  error "the outputs of constraints/fmb_site.sdc no longer list busy after dump_valid"
}
eval $edited
