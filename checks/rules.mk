# project checks beside the sign-off command, one rules file per check
include $(wildcard checks/*/rules.mk)
