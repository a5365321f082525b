# Poppy runs of the project's own checks: four states from X, netlists with the kit's cell models and no
# specify blocks, macros by their models. Poppy exits 1 on a failed assertion, $error or $fatal.

POPPY ?= poppy

# $(1) top, $(2) include folders beside tb, $(3) sources, $(4) log
check_simulation = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top $(1) $(addprefix -I ,tb $(2)) $(3) > $(4) 2>&1

# Lines that report such a failure or a compile error, and the indented time and scope line after a failure
CHECK_SIMULATION_ERRORS = ^(ERROR|FATAL):|: error:
CHECK_SIMULATION_DETAIL = ^\s+Time:
