# the project's own layout checks run as Tcl in the router's shell, three threads at most
ROUTER ?= laypnr
CHECK_THREADS := 3

# $(1) script, $(2) log; the log keeps the router's messages and the console shows the check's lines
run_check = $(ROUTER) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(2) $(1) > /dev/null 2>&1; \
	status=$$?; grep -v -e '^generated-by' -e '^read ' -e '^wrote ' -e '^\[INFO' -e '^\[WARNING' \
	-e '^Warning' -e '^\#' -e '^Net  ' -e '^Corner  ' -e '^Total power' -e '^Supply voltage' -e '^Worstcase' \
	-e '^Average' -e '^Percentage' -e '^ *$$' $(2); test $$status -eq 0
