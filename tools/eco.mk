# registers whose next state differs between two netlists, for the logic ECO
ECO_COMPARE = EQUIV_LIBS="$(EQUIV_LIBS)" THREADS=$(THREADS) tools/eco_compare.sh
