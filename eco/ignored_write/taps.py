# The functions that the ignored-write change takes from release 1.2's netlist, over the chain unit's
# registers as the RTL names them (make ignored-write-taps). forward_data[0] is the data pin net of
# queue_data[0] and [32], and needs no search.


def targets(register, value):
    def bits(name, width):
        return [register("u_chain.%s[%d]" % (name, index)) for index in range(width)]

    def inverse(signal):
        return ~signal & MASK

    def address_is(number):
        result = MASK
        for index in range(9):
            result &= address[index] if number >> index & 1 else inverse(address[index])
        return result

    address = bits("packet_address", 9)
    left = bits("packet_left", 2)
    data = bits("head_data", 32)
    write_pointer = bits("queue_write_pointer", 2)
    read_pointer = bits("queue_read_pointer", 2)
    sop = register("u_chain.head_sop")
    head_valid = register("u_chain.head_valid")
    forward = register("u_chain.packet_forward")
    answer = register("u_chain.packet_answer")
    write = register("u_chain.packet_write")
    chain_reset = inverse(register("chain_run"))

    local = inverse(data[28]) & inverse(data[29]) & inverse(data[30]) & inverse(data[31])
    header_forward = inverse(local & inverse(data[27]) & inverse(data[26]))
    word_payload = inverse(sop) & (left[0] | left[1])
    word_forward = (sop & header_forward) | (word_payload & forward)
    queue_full = (write_pointer[1] ^ read_pointer[1]) & inverse(write_pointer[0] ^ read_pointer[0])
    head_pop = head_valid & (inverse(word_forward) | inverse(queue_full))
    upper_zero = MASK
    for index in range(4, 9):
        upper_zero &= inverse(address[index])

    return {
        "address_upper_zero_bit0_low": upper_zero & inverse(address[0]),
        "address_bit1": address[1],
        "address_bit2": address[2],
        "address_bit3": address[3],
        "address_is_3": address_is(3),
        "payload_take": head_pop & word_payload,
        "header_take": head_pop & sop,
        "payload_take_out_of_reset": inverse(chain_reset) & head_pop & word_payload,
        "write_last": write & left[0] & inverse(left[1]),
        "chain_reset": chain_reset,
        "head_data_bit0": data[0],
        "answer_payload": answer & inverse(sop),
    }
