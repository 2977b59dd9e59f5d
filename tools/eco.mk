# Equivalence command of the ECO trials, included by the Makefile
# Kept out of tools.mk, whose hash decides whether the layout stages run again.

ECO_EQUIVALENCE_SCRIPT := tools/eqcheck_edit.sh
ECO_EQUIVALENCE_COMMAND = $(ECO_EQUIVALENCE_SCRIPT)
