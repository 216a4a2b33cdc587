# Hand-written mutations of each patch set's logic, run on the patched copy
# Each set's directed runs must catch every mutation of its own logic. Included by the top Makefile.

.PHONY: mutants eco1-mutants eco2-mutants repair-mutants

mutants: eco1-mutants eco2-mutants repair-mutants

eco1-mutants: $(DESIGN) eco/mutants.py eco/mutants_eco1_rev3.py
	MUTANT_RUN='$(mutant_run_command)' python3 eco/mutants.py --source $(SRC) --work build/mutants/eco1 \
	  --list eco/mutants_eco1_rev3.py --jobs 8

eco2-mutants: $(DESIGN) eco/mutants.py eco/eco2/mutants.py
	MUTANT_RUN='$(mutant_run_command)' python3 eco/mutants.py --source $(SRC) --work build/mutants/eco2 \
	  --list eco/eco2/mutants.py --jobs 8

repair-mutants: $(DESIGN) eco/mutants.py eco/repairs/mutants.py
	MUTANT_RUN='$(mutant_run_command)' python3 eco/mutants.py --source $(SRC) --work build/mutants/repairs \
	  --list eco/repairs/mutants.py --jobs 8
