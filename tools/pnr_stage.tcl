# Names the checks that end this stage's run (none where the list is empty), then
# runs the stage's own script. Under --no-guess the run also stops at any SDC line
# that matches nothing and at any endpoint that check_setup finds untimed.
check_run [string trim $::env(STAGE_CHECKS)]
source $::env(STAGE_SCRIPT)
