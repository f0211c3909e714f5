.DEFAULT_GOAL := place

include flow/Makefile
