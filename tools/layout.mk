# Place-and-route tool

# laypnr runs the layout scripts in flow/, which keep to OpenROAD's commands.
# Call it as $(call layout_run,SCRIPT,LOG).
layout_run = laypnr -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# Version line, summed with each step's inputs so that a new release reruns the flow
layout_version = $(shell laypnr --version 2>&1 | head -1)
