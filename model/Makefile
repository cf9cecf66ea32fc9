all:
	sh run.sh

.PHONY: all
