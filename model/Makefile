BUILD := ../build/model
THREADS := 2
LIMIT := 300
export THREADS LIMIT

check := ./check.sh

on = s/^  $(1): false;/  $(1): true;/
serializer := $(call on,SERIALIZER_RUN)

.PHONY: model

model:
	@status=0; \
	$(check) pass messages messages.m $(BUILD) || status=1; \
	$(check) pass pipeline_serializer pipeline.m $(BUILD) '$(serializer)' || status=1; \
	$(check) pass pipeline_serializer_one_bank pipeline.m $(BUILD) '$(serializer); s/^  BANKS: 2;/  BANKS: 1;/' || status=1; \
	$(check) pass pipeline_tracker pipeline.m $(BUILD) || status=1; \
	$(check) counterexample messages_stray messages.m $(BUILD) '$(call on,FAULT_STRAY)' || status=1; \
	$(check) counterexample messages_drive_reorder messages.m $(BUILD) '$(call on,DRIVE_REORDER)' || status=1; \
	$(check) counterexample pipeline_r1 pipeline.m $(BUILD) '$(call on,FAULT_R1)' || status=1; \
	$(check) counterexample pipeline_r4 pipeline.m $(BUILD) '$(serializer); $(call on,FAULT_R4)' || status=1; \
	$(check) counterexample pipeline_r10 pipeline.m $(BUILD) '$(serializer); $(call on,FAULT_R10)' || status=1; \
	$(check) counterexample pipeline_stray pipeline.m $(BUILD) '$(call on,FAULT_STRAY)' || status=1; \
	exit $$status
