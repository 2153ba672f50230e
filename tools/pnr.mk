PNR ?= laypnr -exit -no_splash -threads 8
