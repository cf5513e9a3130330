from model.stamping import FlowEntry, Stamp, stamp, scrub
from model.ingress import Packet, ConfigWrite, ConfigRead, Dropped, decode, encode_packet, encode_config_write, encode_config_read
from model.partition import Partition, ModelError
from model.scheduler import Scheduler
