#!/usr/bin/env bash
# Four-state simulator front end for the project's own runs
exec poppy sim "$@"
