# Protocol models and the reference model self-test. Run outside CI.

MODEL_BUILD := build/model
MODEL_CC := gcc -O2 -mcx16 -pthread
MODEL_TIME_LIMIT := 300

# link message model sizes: name, sequence modulus, window, slots, upsets
MODEL_LINK_SIZES := upsets,2,1,1,2 window,4,2,1,0 slots,2,1,2,0

.PHONY: model model-link model-sched model-selftest

model: model-link model-sched model-selftest

model-link:
	mkdir -p $(MODEL_BUILD)
	for size in $(MODEL_LINK_SIZES); do \
	  set -- $$(echo $$size | tr , ' '); \
	  sed -e "s/^  SEQ_MOD  : [0-9]*;/  SEQ_MOD  : $$2;/" \
	      -e "s/^  WINDOW   : [0-9]*;/  WINDOW   : $$3;/" \
	      -e "s/^  SLOTS    : [0-9]*;/  SLOTS    : $$4;/" \
	      -e "s/^  UPSETS   : [0-9]*;/  UPSETS   : $$5;/" \
	      model/murphi/link_messages.m > $(MODEL_BUILD)/link_$$1.m || exit 1; \
	  rumur --threads 4 --deadlock-detection stuck --colour off \
	      --output $(MODEL_BUILD)/link_$$1.c $(MODEL_BUILD)/link_$$1.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/link_$$1 $(MODEL_BUILD)/link_$$1.c || exit 1; \
	  timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/link_$$1 > $(MODEL_BUILD)/link_$$1.log 2>&1; \
	  status=$$?; \
	  echo "link_messages $$1: $$(grep -h 'states,' $(MODEL_BUILD)/link_$$1.log) exit $$status"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

model-sched:
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --deadlock-detection stuck --colour off \
	    --output $(MODEL_BUILD)/tx_schedule.c model/murphi/tx_schedule.m
	$(MODEL_CC) -o $(MODEL_BUILD)/tx_schedule $(MODEL_BUILD)/tx_schedule.c
	timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/tx_schedule > $(MODEL_BUILD)/tx_schedule.log 2>&1; \
	status=$$?; \
	echo "tx_schedule: $$(grep -h 'states,' $(MODEL_BUILD)/tx_schedule.log) exit $$status"; \
	[ $$status -eq 0 ]

model-selftest:
	python3 -m model.selftest
