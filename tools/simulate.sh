#!/bin/sh
# Four-state simulation for the project's checks: simulate.sh TOP FILE... [+PLUSARG...]
top=$1
shift
exec poppy sim --top "$top" -nospecify --threads 4 --build-threads 4 --seed 1 "$@"
