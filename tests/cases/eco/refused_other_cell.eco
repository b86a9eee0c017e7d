# refused: line 4: u_collar.compare_queue$_SDFF_PP0_ is no spare; a load of another cell moves by cut
# A pin of another cell moves only where a cut names it as a load.
net eco_test
connect u_collar.compare_queue$_SDFF_PP0_/D eco_test
